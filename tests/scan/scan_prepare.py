#!/usr/bin/env python3
"""Scan flush set-up"""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHAIN_LINE = re.compile(r"scan_(?:stitch|restitch): chain (\d+) has (\d+) flip-flops")
SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\w+_ASAP7_75t_\w+\s", re.MULTILINE)
SCAN_IN_WIDTH = re.compile(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", re.MULTILINE)
OTHER_VT = re.compile(r"\b(\w+)_ASAP7_75t_(L|SL)\b")


def fail(message):
    print(f"scan-prepare: ERROR {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="file holding the stitch step's chain lines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the chain lengths the stitch step reported
    if not os.path.isfile(args.chains):
        fail(f"no chain list {args.chains}")
    lengths = {}
    with open(args.chains) as chain_file:
        for line in chain_file:
            match = CHAIN_LINE.search(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        fail(f"{args.chains} names no chain")

    # Read the netlist
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    with open(args.netlist) as netlist_file:
        netlist = netlist_file.read()
    width = SCAN_IN_WIDTH.search(netlist)
    if not width:
        fail(f"{args.netlist} has no scan_in bus")
    chain_count = int(width.group(1)) + 1
    flop_count = len(SCAN_FLOP.findall(netlist))
    print(f"scan-prepare: {args.netlist} has {flop_count} scan flip-flops and {chain_count} scan inputs")

    # Check that the chains cover every scan flip-flop
    if sorted(lengths) != list(range(chain_count)):
        fail(f"the chain list names chains {sorted(lengths)}, the netlist has {chain_count}")
    for chain in range(chain_count):
        print(f"scan-prepare: chain {chain} has {lengths[chain]} flip-flops")
    if sum(lengths.values()) != flop_count:
        fail(f"the chains hold {sum(lengths.values())} flip-flops, the netlist {flop_count}")

    # Map every threshold flavour onto the RVT models
    # The PDK ships Verilog models for its RVT cells only, and the flavours differ in timing alone.
    os.makedirs(args.out, exist_ok=True)
    netlist_copy = os.path.join(args.out, "netlist.v")
    with open(netlist_copy, "w") as copy_file:
        copy_file.write(OTHER_VT.sub(r"\1_ASAP7_75t_R", netlist))

    # Collect the cell and macro models
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    cell_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    cell_models = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_*.v")))
    if len(cell_models) < 5:
        fail(f"the cell models are missing from {cell_dir}")
    cell_models.append(os.path.join(cell_dir, "empty.v"))
    macro_models = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))

    # Write the simulator's argument file
    argument_file = os.path.join(args.out, "scan.f")
    with open(argument_file, "w") as out:
        for path in cell_models + macro_models:
            out.write(path + "\n")
        out.write(os.path.abspath(netlist_copy) + "\n")
        out.write(os.path.join(ROOT, "tests", "scan", "oce_scan_tb.sv") + "\n")
        for chain in range(chain_count):
            out.write(f"+length{chain}={lengths[chain]}\n")
    print(f"scan-prepare: wrote {argument_file}")


if __name__ == "__main__":
    main()
