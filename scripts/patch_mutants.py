#!/usr/bin/env python3
"""Drawn mutants in the lines that two releases' patches changed"""

import argparse
import csv
import difflib
import re
import sys
from pathlib import Path


def fail(message):
    print(f"patch-mutants: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text().splitlines()


# Line numbers of the new file that differ from the old one
def changed_lines(old, new):
    changed = set()
    matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
    for tag, _, _, start, end in matcher.get_opcodes():
        if tag in ("replace", "insert"):
            changed.update(range(start + 1, end + 1))
    return changed


# Carry the changed lines of the middle version over to the new one
def carried_lines(changed_middle, middle, new):
    carried = set()
    matcher = difflib.SequenceMatcher(None, middle, new, autojunk=False)
    for tag, start, end, new_start, _ in matcher.get_opcodes():
        if tag == "equal":
            for offset in range(end - start):
                if start + offset + 1 in changed_middle:
                    carried.add(new_start + offset + 1)
    return carried


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutants", type=Path, help="mutants.csv of a sign-off run on the newest source")
    parser.add_argument("--base", type=Path, required=True, help="source tree before both releases (1.1)")
    parser.add_argument("--middle", type=Path, required=True, help="source tree of the first release (2.0)")
    parser.add_argument("--new", type=Path, required=True, help="source tree of the second release (2.1)")
    parser.add_argument("--labels", nargs=2, default=["2.0", "2.1"], help="names of the two releases")
    args = parser.parse_args()
    first, second = args.labels

    if not args.mutants.is_file():
        fail(f"no mutants file {args.mutants}")
    with args.mutants.open() as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{args.mutants} lists no mutant")

    print(f"patch-mutants: {len(rows)} mutants in {args.mutants}")
    counts = {first: [0, 0], second: [0, 0]}
    cache = {}
    for row in rows:
        for key in ("number", "verdict", "run", "change"):
            if key not in row:
                fail(f"{args.mutants} has no column {key}")
        found = re.search(r"rtl/(\w+\.v):(\d+): ", row["change"])
        if not found:
            fail(f"cannot read the line of mutant {row['number']}: {row['change'][:80]}")
        name, line = found.group(1), int(found.group(2))
        if name not in cache:
            base = read_lines(args.base / "rtl" / name)
            middle = read_lines(args.middle / "rtl" / name)
            new = read_lines(args.new / "rtl" / name)
            by_new = changed_lines(middle, new)
            by_middle = carried_lines(changed_lines(base, middle), middle, new)
            cache[name] = (by_middle, by_new)
        by_middle, by_new = cache[name]
        release = second if line in by_new else first if line in by_middle else None
        if release is None:
            continue
        counts[release][0] += 1
        counts[release][1] += row["verdict"] == "caught"
        change = row["change"].split(": ", 1)[1]
        print(f"patch-mutants: {release} line, mutant {row['number']}, {row['verdict']}, "
              f"{name}:{line}: {change} ({row['run'] or 'no run'})")

    for release, (drawn, caught) in counts.items():
        print(f"patch-mutants: {drawn} mutants in lines of the {release} patches, {caught} caught")


if __name__ == "__main__":
    main()
