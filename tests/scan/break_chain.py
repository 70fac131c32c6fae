#!/usr/bin/env python3
"""Broken scan chain netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def is_scan_flop(master):
    return master.startswith("SDF")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=["swap", "tie"], required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as netlist_file:
        netlist = netlist_file.read()

    # Index the scan flip-flops and buffers by their pins
    pins = {}
    si_spans = {}
    loads = {}
    flops = []
    for match in INSTANCE.finditer(netlist):
        master, name = match.group(1), match.group(2)
        if not (is_scan_flop(master) or is_buffer(master)):
            continue
        connections = {}
        for pin in PIN.finditer(match.group(3)):
            net = pin.group(2).strip()
            connections[pin.group(1)] = net
            if pin.group(1) in ("SI", "A"):
                loads.setdefault(net, []).append((name, master, pin.group(1)))
            if pin.group(1) == "SI":
                start = match.start(3) + pin.start(2)
                si_spans[name] = (start, match.start(3) + pin.end(2))
        pins[name] = connections
        if is_scan_flop(master):
            flops.append(name)
    if not flops:
        print("break-chain: ERROR no scan flip-flop in the netlist")
        sys.exit(2)

    # Follow a flip-flop's output through buffers to the next scan input
    def successor(flop):
        nets = [pins[flop].get("QN")]
        while nets:
            net = nets.pop()
            for name, master, pin in loads.get(net, []):
                if pin == "SI" and is_scan_flop(master):
                    return name
                if pin == "A" and is_buffer(master):
                    nets.append(pins[name].get("Y"))
        return None

    # Walk five flip-flops from the middle of the netlist
    walk = []
    for start in flops[len(flops) // 2:]:
        walk = [start]
        while len(walk) < 5 and walk[-1] is not None:
            walk.append(successor(walk[-1]))
        if walk[-1] is not None:
            break
    if len(walk) < 5 or walk[-1] is None:
        print("break-chain: ERROR found no run of five chained flip-flops")
        sys.exit(2)

    # Break the chain
    # Swapping the scan inputs of the second and fifth flip-flops closes the three between them into a loop
    # and shortens the chain by three.
    edits = []
    if args.mode == "swap":
        second, fifth = walk[1], walk[4]
        edits.append((si_spans[second], pins[fifth]["SI"]))
        edits.append((si_spans[fifth], pins[second]["SI"]))
        print(f"break-chain: swapped the scan inputs of {second} and {fifth}")
    else:
        third = walk[2]
        edits.append((si_spans[third], "1'b0"))
        print(f"break-chain: tied the scan input of {third} low")

    # Write the broken copy
    pieces = []
    position = 0
    for (start, end), net in sorted(edits):
        pieces.append(netlist[position:start])
        pieces.append(net)
        position = end
    pieces.append(netlist[position:])
    with open(args.out, "w") as out:
        out.write("".join(pieces))
    print(f"break-chain: wrote {args.out}")


if __name__ == "__main__":
    main()
