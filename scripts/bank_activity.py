#!/usr/bin/env python3
"""Register bank activity on the workload"""

# A flip-flop's bank is its RTL register name: the instance name without the cell suffix that synthesis appends
# ($_DFFE_PP_ and the like) and without the trailing bit and word indices. A load changes only the bits whose
# value differs, so the highest per-bit toggle rate of a bank is a lower bound of the share of cycles in which
# it loads.

import argparse
import re
import sys
from collections import defaultdict

import cell_netlist


def fail(message):
    print(f"bank-activity: FAIL {message}")
    sys.exit(1)


def bank_of(name):
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


def main():
    parser = argparse.ArgumentParser(description="Flip-flop banks and their toggle rates from sign-off activity")
    parser.add_argument("activity", help="activity.tcl of a sign-off run")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--clock", default="clk", help="clock port whose rate sets the cycle")
    parser.add_argument("--smallest", type=int, default=8, help="smallest bank listed")
    parser.add_argument("--idle", type=float, default=0.05, help="toggle rate under which a bank counts as idle")
    args = parser.parse_args()

    # Read the activity
    print(f"bank-activity: reading {args.activity}")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        lines = open(args.activity).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.activity}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{args.activity}:{number}: cannot parse {line[:80]}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    if args.clock not in activity:
        fail(f"no activity for the clock port {args.clock}")
    cycle = 2.0 / activity[args.clock]
    print(f"bank-activity: {len(activity)} pins, {args.clock} period {cycle * 1e9:.3f} ns")

    # Read the flip-flops
    print(f"bank-activity: reading {args.netlist}")
    try:
        netlist = cell_netlist.Netlist(args.netlist)
    except (OSError, cell_netlist.NetlistError) as error:
        fail(f"cannot read the netlist: {error}")
    banks = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        if not re.match(r"(SDF|DFF)", cell):
            continue
        outputs = [pin for pin in ("QN", "Q") if pin in pins]
        if not outputs or "CLK" not in pins:
            fail(f"{name} ({cell}) has no output or clock pin")
        output = activity.get(f"{name}.{outputs[0]}")
        clock = activity.get(f"{name}.CLK")
        if output is None or clock is None:
            fail(f"no activity for the pins of {name}")
        banks[bank_of(name)].append((output * cycle, clock * cycle / 2.0, re.search(r"\$_S?DFFC?E_", name) is not None))
    flops = sum(len(members) for members in banks.values())
    if flops == 0:
        fail("the netlist holds no flip-flops")
    print(f"bank-activity: {flops} flip-flops in {len(banks)} banks")

    # Table, one line a bank
    listed = sorted((bank for bank in banks if len(banks[bank]) >= args.smallest),
                    key=lambda bank: (-len(banks[bank]), bank))
    print()
    print(".. csv-table::")
    print('   :header: "Bank", "Flip-flops", "With load enable", "Highest toggles a cycle", '
          '"Mean toggles a cycle", "Clock edges a cycle"')
    print("   :widths: 40 12 12 12 12 12")
    print()
    idle_flops = 0
    for bank in listed:
        members = banks[bank]
        highest = max(toggles for toggles, _, _ in members)
        mean = sum(toggles for toggles, _, _ in members) / len(members)
        edges = max(clock for _, clock, _ in members)
        enabled = sum(1 for _, _, enable in members if enable)
        print(f'   "``{bank}``", {len(members)}, {enabled}, {highest:.4f}, {mean:.4f}, {edges:.3f}')
        if highest < args.idle and edges > 0.99:
            idle_flops += len(members)
    print()
    listed_flops = sum(len(banks[bank]) for bank in listed)
    print(f"bank-activity: {len(listed)} banks of {args.smallest} or more hold {listed_flops} flip-flops; "
          f"{idle_flops} of them sit in banks on the full clock whose bits toggle in under "
          f"{args.idle:g} of the cycles")
    print("bank-activity: PASS")


if __name__ == "__main__":
    main()
