#!/usr/bin/env python3
"""Fan-in cones of changed registers"""

import argparse
import re
import sys

# Pins that a cone never crosses: register and latch outputs, clock gate outputs, macro outputs
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fake")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit("cones: FAIL no module in " + path)
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("cones: FAIL the netlist has assign statements, which this reader does not follow")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "reg", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[pin] = net[1:].strip() if net.startswith("\\") else net
        instances[name] = (master, pins)
    return ports, instances


def base_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", required=True, help="register name prefix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, instances = read_netlist(args.netlist)
    print(f"cones: {len(instances)} instances and {len(ports)} port bits in {args.netlist}")

    # Drivers of every net
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"cones: FAIL no LEF view of {master} ({name})")
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                drivers[net] = (name, pin)

    # Changed registers
    registers = sorted(name for name, (master, _) in instances.items()
                       if SEQUENTIAL.match(master) and any(base_name(name).startswith(prefix) for prefix in args.register))
    if not registers:
        sys.exit("cones: FAIL no register matches " + " ".join(args.register))
    for prefix in args.register:
        if not any(base_name(name).startswith(prefix) for name in registers):
            sys.exit(f"cones: FAIL no register matches {prefix}")

    # Walk back from each data pin
    # A cone stops at register, clock gate and macro outputs and at input ports. Tie cells are copied.
    cone = set()
    leaves = {}
    pending = [instances[name][1]["D"] for name in registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in drivers:
            name, pin = drivers[net]
            master, pins = instances[name]
            if SEQUENTIAL.match(master) or MACRO.match(master):
                leaves[net] = ("pin", base_name(name), pin)
                continue
            cone.add(name)
            for input_pin, input_net in pins.items():
                if directions[master].get(input_pin) == "input":
                    pending.append(input_net)
        elif ports.get(net) == "input":
            leaves[net] = ("port", net, "")
        elif net in ("1'b0", "1'b1"):
            leaves[net] = ("constant", net[-1], "")
        else:
            sys.exit(f"cones: FAIL net {net} has no driver")

    masters = {}
    for name in cone:
        masters[instances[name][0]] = masters.get(instances[name][0], 0) + 1
    print(f"cones: {len(registers)} registers, {len(cone)} cells in their cones, {len(leaves)} leaf nets")
    for master in sorted(masters):
        print(f"cones:   {masters[master]:4d} {master}")

    # Write the Tcl data
    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/cones.py from {args.netlist}; do not edit\n")
        out.write("set eco_registers {\n")
        for name in registers:
            out.write(f"    {{{base_name(name)}}} {tcl_word(instances[name][1]['D'])}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net in sorted(leaves):
            kind, owner, pin = leaves[net]
            out.write(f"    {tcl_word(net)} {{{kind} {tcl_word(owner)} {tcl_word(pin)}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = instances[name]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {tcl_word(name)} {master} {{{connections}}}\n")
        out.write("}\n")
    print(f"cones: wrote {args.out}")


if __name__ == "__main__":
    main()
