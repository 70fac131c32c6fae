#!/usr/bin/env python3
"""Scan chain order against clock leaves"""

import re
import sys
from collections import defaultdict, deque

SCAN_CELL = re.compile(r"SDF[HL]x")
BUFFER_CELL = re.compile(r"(BUF|HB)")
INVERTER_CELL = re.compile(r"(INV|CKINV)")
CLOCK_GATE_CELL = re.compile(r"ICG")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")


def fail(message):
    print(f"scan_leaf_order: FAIL {message}")
    sys.exit(1)


def strip_name(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    # Split into statements
    # Escaped names end at white space, so a semicolon inside one is not expected. A statement that is neither a
    # declaration nor an instance stops the check.
    cells = {}
    aliases = {}
    in_module = False
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            in_module = True
            continue
        if keyword == "endmodule":
            break
        if not in_module or keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                fail(f"cannot read the assignment '{statement[:80]}'")
            aliases[strip_name(match.group(1))] = strip_name(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            fail(f"cannot read the statement '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = {pin: strip_name(net) for pin, net in PIN.findall(body) if net}
        cells[strip_name(name)] = (cell, pins)
    if not cells:
        fail(f"no instances in {path}")
    return cells, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def main():
    if len(sys.argv) != 2:
        fail("usage: scan_leaf_order.py NETLIST")
    path = sys.argv[1]
    print(f"scan_leaf_order: reading {path}")
    cells, aliases = read_netlist(path)
    print(f"scan_leaf_order: {len(cells)} instances")

    # Index loads and drivers
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            net = resolve(net, aliases)
            if pin in ("Y", "GCLK", "QN", "Q"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Walk the clock tree from the port
    # Buffers, inverters and clock gates all pass the clock on, so flip-flops behind a register clock gate get
    # the gate or a buffer under it as their leaf. A leaf is gated when a clock gate lies on its path.
    clock_root = resolve("clk", aliases)
    gated = {"clk": False}
    queue = deque([(clock_root, False)])
    visited_nets = {clock_root}
    while queue:
        net, behind_gate = queue.popleft()
        for name, pin in loads[net]:
            cell, pins = cells[name]
            if CLOCK_GATE_CELL.match(cell) and pin == "CLK":
                output, is_gated = pins.get("GCLK"), True
            elif (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and pin == "A":
                output, is_gated = pins.get("Y"), behind_gate
            else:
                continue
            gated[name] = is_gated
            output = resolve(output, aliases) if output else None
            if output and output not in visited_nets:
                visited_nets.add(output)
                queue.append((output, is_gated))
    clock_gates = sum(1 for name in gated if name in cells and CLOCK_GATE_CELL.match(cells[name][0]))
    print(f"scan_leaf_order: clock tree of {len(gated) - 1} buffers, inverters and gates, {clock_gates} gates")

    # Find each scan flip-flop's leaf
    scan_flops = [name for name, (cell, pins) in cells.items() if SCAN_CELL.match(cell)]
    leaf_of = {}
    for name in scan_flops:
        clock_net = resolve(cells[name][1].get("CLK", ""), aliases)
        if clock_net == clock_root:
            leaf_of[name] = "clk"
            continue
        driver = drivers.get(clock_net)
        if driver is None or driver[0] not in gated:
            fail(f"{name} has no clock leaf: its clock net {clock_net or '(none)'} is not driven from the clk tree")
        leaf_of[name] = driver[0]
    print(f"scan_leaf_order: {len(scan_flops)} scan flip-flops")

    # Find the scan ports
    scan_in = {}
    scan_out = {}
    for port_net in set(list(loads) + list(drivers) + list(aliases)):
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", port_net)
        if match:
            (scan_in if match.group(1) == "in" else scan_out)[int(match.group(2))] = port_net
    for alias in aliases:
        match = re.fullmatch(r"scan_out\[(\d+)\]", alias)
        if match:
            scan_out[int(match.group(1))] = resolve(alias, aliases)
    if not scan_in or sorted(scan_in) != sorted(scan_out):
        fail(f"scan ports do not pair: scan_in {sorted(scan_in)}, scan_out {sorted(scan_out)}")
    out_index = {resolve(net, aliases): index for index, net in scan_out.items()}

    # Walk each chain
    # From a net, the next element is the one scan input or scan output that buffers and inverters reach.
    # Timing repair splits some flip-flop outputs with inverter pairs, so inverters are walked as well as
    # buffers. Functional loads of a flip-flop's output are passed over.
    def next_element(net):
        found = []
        seen = {net}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            if current in out_index:
                found.append(("port", out_index[current]))
            for name, pin in loads[current]:
                cell, pins = cells[name]
                if SCAN_CELL.match(cell) and pin == "SI":
                    found.append(("flop", name))
                elif (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and pin == "A" and pins.get("Y"):
                    output = resolve(pins["Y"], aliases)
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        return found

    chains = {}
    on_chain = set()
    for index in sorted(scan_in):
        net = resolve(scan_in[index], aliases)
        chain = []
        while True:
            found = next_element(net)
            if len(found) != 1:
                where = chain[-1] if chain else f"scan_in[{index}]"
                fail(f"chain {index} cannot be walked after {where}: {len(found)} scan inputs or outputs follow")
            kind, target = found[0]
            if kind == "port":
                if target != index:
                    fail(f"chain {index} ends at scan_out[{target}]")
                break
            if target in on_chain:
                fail(f"chain {index} reaches {target} a second time")
            on_chain.add(target)
            chain.append(target)
            output = cells[target][1].get("QN") or cells[target][1].get("Q")
            if not output:
                fail(f"{target} has no output")
            net = resolve(output, aliases)
        chains[index] = chain
        print(f"scan_leaf_order: chain {index} walked, {len(chain)} flip-flops")

    # Count hops and splits
    leaf_chains = defaultdict(set)
    for index, chain in chains.items():
        for flop in chain:
            leaf_chains[leaf_of[flop]].add(index)
    leaves = len(leaf_chains)
    splits = sum(len(indices) - 1 for indices in leaf_chains.values())
    classes = {"ungated": 0, "gated": 0, "mixed": 0}
    print("scan_leaf_order: chain  flip-flops  leaves  cross-leaf hops")
    cross_total = 0
    for index, chain in chains.items():
        cross = 0
        for previous, current in zip(chain, chain[1:]):
            first, second = leaf_of[previous], leaf_of[current]
            if first == second:
                continue
            cross += 1
            if gated[first] and gated[second]:
                classes["gated"] += 1
            elif gated[first] or gated[second]:
                classes["mixed"] += 1
            else:
                classes["ungated"] += 1
        cross_total += cross
        print(f"scan_leaf_order: {index:5d}  {len(chain):10d}  {len({leaf_of[flop] for flop in chain}):6d}  {cross:15d}")
    hops = sum(max(0, len(chain) - 1) for chain in chains.values())
    gated_leaves = sum(1 for leaf in leaf_chains if gated[leaf])
    print(f"scan_leaf_order: {hops} hops, {gated_leaves} of {leaves} leaves gated")
    print(f"scan_leaf_order: cross-leaf hops between ungated leaves {classes['ungated']}, gated leaves "
          f"{classes['gated']}, a gated and an ungated leaf {classes['mixed']}")
    off_chain = len(scan_flops) - len(on_chain)
    if off_chain:
        print(f"scan_leaf_order: {off_chain} scan flip-flops are on no chain")

    # Judge the order
    failures = []
    lengths = [len(chain) for chain in chains.values()]
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths run from {min(lengths)} to {max(lengths)}")
    if cross_total > leaves + splits:
        failures.append("more cross-leaf hops than leaves and chain splits")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan_leaf_order: {cross_total} cross-leaf hops, {leaves} leaves, {splits} chain splits, "
          f"limit {leaves + splits} {verdict}")
    for failure in failures:
        print(f"scan_leaf_order: FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
