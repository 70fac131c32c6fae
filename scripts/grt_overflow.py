#!/usr/bin/env python3
"""Global route overflow from the router's final congestion report"""

# The last table headed "Final congestion report" in the global route log ends with a Total row, whose last
# three columns are the overflow counts (horizontal, vertical and total). A log without that row fails.

import re
import sys

log_path = sys.argv[1]
try:
    text = open(log_path).read()
except OSError as error:
    print(f"grt-overflow: FAIL {error}")
    sys.exit(1)
tables = text.split("Final congestion report")
if len(tables) < 2:
    print(f"grt-overflow: FAIL {log_path} holds no final congestion report")
    sys.exit(1)
total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", tables[-1], re.M)
if not total:
    print(f"grt-overflow: FAIL the final congestion report of {log_path} has no Total row")
    sys.exit(1)
horizontal, vertical, overflow = (int(value) for value in total.groups())
print(f"grt-overflow: {log_path}, overflow {horizontal} horizontal, {vertical} vertical, {overflow} in all")
if horizontal or vertical or overflow:
    print("grt-overflow: FAIL global routes over capacity")
    sys.exit(1)
print("grt-overflow: PASS no global route over capacity")
