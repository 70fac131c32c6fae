#!/usr/bin/env python3
# Scan chain description

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict, deque

SCAN_CELL = re.compile(r"SDF[HL]x")
BUFFER_CELL = re.compile(r"(BUF|HB)")
INVERTER_CELL = re.compile(r"(INV|CKINV)")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")
PORT = re.compile(r"scan_(in|out)\[(\d+)\]")


def say(text):
    print(f"scan_chains: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def strip_name(name):
    return name.strip().lstrip("\\").strip()


# Read the instances and assignments of a flat netlist
def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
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
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    say(f"reading {args.netlist}")
    cells, aliases = read_netlist(args.netlist)
    with open(args.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK"):
                loads[resolve(net, aliases)].append((name, pin))
    scan_flops = {name for name, (cell, pins) in cells.items() if SCAN_CELL.match(cell)}
    say(f"{len(cells)} instances, {len(scan_flops)} scan flip-flops")

    # Find the scan ports
    scan_in = {}
    scan_out = {}
    for net in list(loads) + list(aliases):
        match = PORT.fullmatch(net)
        if match:
            (scan_in if match.group(1) == "in" else scan_out)[int(match.group(2))] = net
    if not scan_in or sorted(scan_in) != sorted(scan_out):
        fail(f"scan ports do not pair: scan_in {sorted(scan_in)}, scan_out {sorted(scan_out)}")
    out_index = {resolve(net, aliases): index for index, net in scan_out.items()}

    # Find what follows a net: the one scan input or scan output that buffers and inverters reach
    # Each element carries the number of inverters passed on the way, so that the polarity can be kept.
    def next_element(net):
        found = []
        seen = {net}
        queue = deque([(net, 0)])
        while queue:
            current, inverters = queue.popleft()
            if current in out_index:
                found.append(("port", out_index[current], inverters))
            for name, pin in loads[current]:
                cell, pins = cells[name]
                if name in scan_flops and pin == "SI":
                    found.append(("flop", name, inverters))
                elif (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and pin == "A" and pins.get("Y"):
                    output = resolve(pins["Y"], aliases)
                    if output not in seen:
                        seen.add(output)
                        queue.append((output, inverters + bool(INVERTER_CELL.match(cell))))
        return found

    # Walk each chain from its scan input
    # The polarity is that of the bit at a flip-flop's scan input against the bit at scan_in, counting each
    # inverter and each flip-flop that drives the next from QN.
    chains = {}
    on_chain = set()
    for index in sorted(scan_in):
        net = resolve(scan_in[index], aliases)
        inverted = 0
        chain = []
        while True:
            found = next_element(net)
            if len(found) != 1:
                where = chain[-1][0] if chain else f"scan_in[{index}]"
                fail(f"chain {index} cannot be walked after {where}: {len(found)} scan inputs or outputs follow")
            kind, target, inverters = found[0]
            inverted = (inverted + inverters) % 2
            if kind == "port":
                if target != index:
                    fail(f"chain {index} ends at scan_out[{target}]")
                break
            if target in on_chain:
                fail(f"chain {index} reaches {target} a second time")
            on_chain.add(target)
            chain.append((target, inverted))
            pins = cells[target][1]
            if pins.get("QN"):
                net = resolve(pins["QN"], aliases)
                inverted ^= 1
            elif pins.get("Q"):
                net = resolve(pins["Q"], aliases)
            else:
                fail(f"{target} has no output")
        if not chain:
            fail(f"scan_in[{index}] reaches scan_out[{index}] through no flip-flop")
        chains[index] = (chain, inverted)
        say(f"chain {index}: {len(chain)} flip-flops, {chain[0][0]} to {chain[-1][0]}")
    if len(on_chain) != len(scan_flops):
        fail(f"the chains hold {len(on_chain)} of {len(scan_flops)} scan flip-flops")

    # Write the description
    name = os.path.basename(args.netlist)
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/scan_chains.py from the final netlist {name}, sha256 {digest}\n")
        out.write("# Each chain lists its scan-in port, its flip-flops in shift order and its scan-out port. The\n")
        out.write("# polarity column gives the bit at each scan input against the bit at scan_in (+ equal,\n")
        out.write("# - inverted), and the scan_out line gives that of the bit at the port.\n")
        out.write(f"chains {len(chains)}\n")
        for index, (chain, inverted) in chains.items():
            out.write(f"\nchain {index} length {len(chain)}\n")
            out.write(f"scan_in scan_in[{index}]\n")
            for flop, polarity in chain:
                out.write(f"flop {flop} {'-' if polarity else '+'}\n")
            out.write(f"scan_out scan_out[{index}] {'-' if inverted else '+'}\n")
    say(f"wrote {args.out}, {len(chains)} chains, {len(on_chain)} flip-flops")


if __name__ == "__main__":
    main()
