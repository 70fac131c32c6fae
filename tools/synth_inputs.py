#!/usr/bin/env python3
"""Source read by a gatesyn run"""

# The run record of gatesyn --run-record lists every input with its sha256. The run must have passed and read
# exactly the patched file, which must differ from the checkout's.

import hashlib
import json
import sys

record_path, source_name, expected_path, unpatched_path = sys.argv[1:5]
record = json.load(open(record_path))


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


expected = digest(expected_path)
unpatched = digest(unpatched_path)
read = [entry for entry in record["inputs"] if entry["path"].endswith(source_name)]
print(f"synth-inputs: the run ended {record['end']}, {len(record['inputs'])} inputs recorded")
for entry in read:
    print(f"synth-inputs: read {entry['path']} with sha256 {entry['sha256']}")
print(f"synth-inputs: {expected_path} has sha256 {expected}")
print(f"synth-inputs: {unpatched_path} has sha256 {unpatched}")
if record["end"] != "pass" or len(read) != 1 or read[0]["sha256"] != expected or expected == unpatched:
    print(f"synth-inputs: FAIL synthesis did not read the patched {source_name}")
    sys.exit(1)
print(f"synth-inputs: PASS synthesis read the patched {source_name}")
