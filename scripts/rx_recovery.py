#!/usr/bin/env python3
"""Receive recovery at two round units"""

# The keystream unit test prints, for each unit count, the cycles until receive blocks 1 to 5 are ready after a
# header that was not predicted. The two-unit figure must lie within the bound that the interface document
# gives for the 96-cycle grade.

import re
import sys

log_path, bound = sys.argv[1], int(sys.argv[2])
pattern = re.compile(r"keystream: 2 units: transmit ready after (\d+) cycles, receive block 1 after (\d+), "
                     r"blocks 1 to 5 after (\d+)")
print(f"rx-recovery: reading {log_path}")
try:
    text = open(log_path).read()
except OSError as error:
    print(f"rx-recovery: FAIL {error}")
    sys.exit(1)
found = pattern.findall(text)
if len(found) != 1:
    print(f"rx-recovery: FAIL the log holds {len(found)} two-unit figures, not one")
    sys.exit(1)
transmit, first, blocks = (int(value) for value in found[0])
print(f"rx-recovery: two units, transmit ready after {transmit} cycles, receive block 1 after {first}, "
      f"blocks 1 to 5 after {blocks}")
if blocks == 0 or blocks > bound:
    print(f"rx-recovery: FAIL receive blocks 1 to 5 after {blocks} cycles, over the bound of {bound}")
    sys.exit(1)
print(f"rx-recovery: PASS {blocks} cycles, within the bound of {bound}")
