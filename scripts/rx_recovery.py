#!/usr/bin/env python3
"""Receive recovery at two or three round units"""

# The keystream unit test prints, for each unit count, the cycles until receive blocks 1 to 5 are ready after a
# header that was not predicted. The figure at the grade's unit count (2 for the 96-cycle grade, 3 for the
# 64-cycle grade; 2 when not given) must lie within the bound that the interface document gives for the grade.

import re
import sys

log_path, bound = sys.argv[1], int(sys.argv[2])
units = int(sys.argv[3]) if len(sys.argv) > 3 else 2
words = {2: "two", 3: "three"}
if units not in words:
    print(f"rx-recovery: FAIL no grade at {units} units")
    sys.exit(1)
pattern = re.compile(rf"keystream: {units} units: transmit ready after (\d+) cycles, receive block 1 after (\d+), "
                     r"blocks 1 to 5 after (\d+)")
print(f"rx-recovery: reading {log_path}")
try:
    text = open(log_path).read()
except OSError as error:
    print(f"rx-recovery: FAIL {error}")
    sys.exit(1)
found = pattern.findall(text)
if len(found) != 1:
    print(f"rx-recovery: FAIL the log holds {len(found)} {words[units]}-unit figures, not one")
    sys.exit(1)
transmit, first, blocks = (int(value) for value in found[0])
print(f"rx-recovery: {words[units]} units, transmit ready after {transmit} cycles, receive block 1 after {first}, "
      f"blocks 1 to 5 after {blocks}")
if blocks == 0 or blocks > bound:
    print(f"rx-recovery: FAIL receive blocks 1 to 5 after {blocks} cycles, over the bound of {bound}")
    sys.exit(1)
print(f"rx-recovery: PASS {blocks} cycles, within the bound of {bound}")
