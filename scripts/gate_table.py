#!/usr/bin/env python3
"""Table of clock gates"""

# The workload run of the top-level testbench gives each gate's enable duty, through a probe bound to the gate
# wrapper. The synthesized netlist of the same tree gives the flip-flops behind each gate, and the Liberty gives
# the areas. A flip-flop behind a gate saves its hold multiplexer only when its D no longer reads its own output,
# so each one is checked in the netlist. The hold multiplexer's area is that of the cell that the netlist uses
# most for the flip-flops that still hold through their D.

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from collections import Counter, defaultdict

import cell_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = os.path.join(ROOT, "tests", "power", "oce_gate_probe.sv")
PROBE_LINE = re.compile(r"^GATE_PROBE (\S+) cycles (\d+) enabled (\d+) test (\d+) open (\d+) unknown (\d+) "
                        r"edges (\d+) reset (\d+) reset_enabled (\d+)$")


def fail(message):
    print(f"gate-table: FAIL {message}")
    sys.exit(1)


def note(message):
    print(f"gate-table: {message}", flush=True)


def read_tree(tree):
    try:
        design = json.load(open(os.path.join(tree, "design.json")))
        config = tomllib.load(open(os.path.join(tree, "signoff", "oce_endpoint.toml"), "rb"))
    except (OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the tree's design.json or sign-off configuration: {error}")
    models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    files = design["files"] + models + design["bench"]["files"]
    files = [path if os.path.isabs(path) else os.path.join(tree, path) for path in files]
    for path in files:
        if not os.path.exists(path):
            fail(f"missing source {path}")
    return design, files


def run_workload(tree, work, design, files, flow_home):
    top = design["bench"]["top"]
    reset = design["reset"]["port"]
    period = design["clocks"][0]["period_ns"]
    cells = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    if not os.path.exists(cells):
        fail(f"missing the kit's cell models {cells}")
    if not os.path.exists(PROBE):
        fail(f"missing the probe {PROBE}")
    os.makedirs(work, exist_ok=True)

    # Build the testbench with the probe
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", os.path.join(work, "obj_dir"), "-o", f"V{top}",
               f"+define+OCE_GATE_PROBE_RESET={top}.{reset}"] + files + [PROBE, "-v", cells]
    note(f"building {top} from {tree} with the gate probe")
    start = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(shlex.quote(part) for part in command) + "\n")
        log.flush()
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the testbench build stopped, see {work}/build.log")
    note(f"built in {time.time() - start:.0f} s")

    # Run the workload
    binary = os.path.join(work, "obj_dir", f"V{top}")
    log_path = os.path.join(work, "workload.log")
    note("running +test=workload +seed=1")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run([binary, "+test=workload", "+seed=1", f"+period_ns={period}"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=600).returncode
    except subprocess.TimeoutExpired:
        fail("the workload run timed out after 600 s")
    note(f"ran in {time.time() - start:.0f} s")
    text = open(log_path).read()
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the workload run did not pass (exit {status}), see {log_path}")
    return text


def read_probe(text, top):
    gates = {}
    for line in text.splitlines():
        if not line.startswith("GATE_PROBE"):
            continue
        match = PROBE_LINE.match(line.strip())
        if not match:
            fail(f"cannot parse the probe line: {line[:120]}")
        path = match.group(1)
        parts = path.split(".")
        if len(parts) < 4 or parts[0] != top or parts[-1] != "u_gate_probe":
            fail(f"unexpected probe path {path}")
        name = ".".join(parts[2:-1])
        counts = dict(zip(("cycles", "enabled", "test", "open", "unknown", "edges", "reset", "reset_enabled"),
                          (int(value) for value in match.groups()[1:])))
        if name in gates:
            fail(f"two probe lines for {name}")
        if counts["cycles"] == 0 or counts["reset"] == 0:
            fail(f"{name} saw {counts['reset']} reset cycles and {counts['cycles']} cycles after release")
        if counts["unknown"]:
            fail(f"{name} had an unknown enable or test input in {counts['unknown']} cycles after reset")
        if counts["edges"] != counts["open"]:
            fail(f"{name} gave {counts['edges']} clock edges in {counts['open']} open cycles")
        gates[name] = counts
    if not gates:
        fail("the workload run printed no probe lines")
    return gates


def liberty_files(flow_home, macros):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = sorted(path for path in glob.glob(os.path.join(folder, "asap7sc7p5t_*_TT_*.lib*"))
                   if re.search(r"_(RVT|LVT|SLVT)_TT_", path) and "FAKE" not in path)
    paths += [os.path.join(folder, f"{macro}.lib") for macro in macros]
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing Liberty {path}")
    if not paths:
        fail(f"no Liberty files in {folder}")
    return paths


def smallest(liberty, function, suffix):
    def plain(text):
        return re.sub(r"[\s()]", "", text)

    found = [(liberty.area[cell], cell) for cell, pins in liberty.functions.items()
             if [plain(value) for value in pins.values()] == [plain(function)] and cell.endswith(suffix)
             and "xp" not in cell and cell in liberty.area]
    if not found:
        fail(f"the Liberty has no cell with the function {function}")
    return min(found)[1]


def main():
    parser = argparse.ArgumentParser(description="Clock gates, their enable duty and their area")
    parser.add_argument("--tree", required=True, help="source tree with design.json, rtl/ and tb/")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of that tree")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "gate_table.rst"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "gate_table"), help="build folder")
    parser.add_argument("--workload-log", help="log of an earlier workload run with the probe, instead of a new run")
    parser.add_argument("--divider", action="append", default=None,
                        help="gate that makes a divided clock rather than holding a bank (repeatable)")
    args = parser.parse_args()
    dividers = args.divider or ["u_clock_divider.u_gate"]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")

    # Measure the enables
    design, files = read_tree(args.tree)
    if not os.path.exists(args.netlist):
        fail(f"missing netlist {args.netlist}")
    if args.workload_log:
        note(f"reading the probe lines of {args.workload_log}")
        try:
            text = open(args.workload_log).read()
        except OSError as error:
            fail(f"cannot read {args.workload_log}: {error.strerror}")
        if "BENCH PASS" not in text or "BENCH FAIL" in text:
            fail(f"{args.workload_log} is not the log of a passing run")
    else:
        text = run_workload(args.tree, args.work, design, files, flow_home)
    gates = read_probe(text, design["bench"]["top"])
    note(f"{len(gates)} gates reported by the probe")

    # Read the netlist and the Liberty
    note(f"reading {args.netlist}")
    try:
        netlist = cell_netlist.Netlist(args.netlist)
    except cell_netlist.NetlistError as error:
        fail(str(error))
    liberty = cell_netlist.Liberty(liberty_files(flow_home, design.get("macros", [])))
    unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in liberty.kind})
    if unknown:
        fail(f"the Liberty does not describe {', '.join(unknown[:5])}")
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            direction = liberty.pins[cell].get(pin)
            if direction is None:
                fail(f"{name} connects pin {pin}, which {cell} does not have")
            for net in nets:
                net = netlist.net(net)
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    # Match each probed gate with its cell
    cells = {name: cell for name, (cell, _) in netlist.instances.items() if liberty.kind[cell] == "clock gate"}
    matched = {}
    for gate in gates:
        found = [name for name in cells if name.startswith(gate + ".")]
        if len(found) != 1:
            fail(f"the gate {gate} has {len(found)} clock gate cells in the netlist")
        matched[gate] = found[0]
    spare = set(cells) - set(matched.values())
    if spare:
        fail(f"the netlist has clock gate cells that the probe did not see: {', '.join(sorted(spare))}")

    # Hold multiplexers: flip-flops whose D reads their own output, directly or through one buffer or inverter
    def reads_itself(name):
        cell, pins = netlist.instances[name]
        outputs = {netlist.net(net) for pin in liberty.output_pins(cell) for net in pins.get(pin, [])}
        near = set(outputs)
        for net in outputs:
            for load, _ in loads.get(net, []):
                load_cell, load_pins = netlist.instances[load]
                if len(load_pins) == 2 and liberty.kind[load_cell] == "logic":
                    near.update(netlist.net(output) for pin in liberty.output_pins(load_cell)
                                for output in load_pins.get(pin, []))
        for net in pins.get("D", []):
            driver = drivers.get(netlist.net(net))
            if driver is None:
                continue
            driver_cell, driver_pins = netlist.instances[driver[0]]
            inputs = {netlist.net(net) for pin, nets in driver_pins.items()
                      if liberty.pins[driver_cell].get(pin) == "input" for net in nets}
            if inputs & near:
                return driver_cell
        return None

    flops = [name for name, (cell, _) in netlist.instances.items() if liberty.kind[cell] == "flip-flop"]
    holding = {}
    for name in flops:
        cell = reads_itself(name)
        if cell:
            holding[name] = cell
    if holding:
        mux_cell, mux_count = Counter(holding.values()).most_common(1)[0]
        mux_source = (f"{mux_cell}, the cell that synthesis uses most for a hold multiplexer "
                      f"({mux_count:,} of the {len(holding):,} flip-flops that hold through their D)")
    else:
        mux_cell = smallest(liberty, "(A1 * A2) + (B1 * B2)", "_R")
        mux_source = f"{mux_cell}, the Liberty's smallest and-or cell, since no flip-flop holds through its D"
    note(f"hold multiplexer {mux_source}")
    or_cell = smallest(liberty, "(A + B)", "_R")

    # Flip-flops behind each gate, through buffers and inverters
    rows = []
    for gate, cell_name in sorted(matched.items()):
        gate_cell, gate_pins = netlist.instances[cell_name]
        stack = [netlist.net(net) for pin in liberty.output_pins(gate_cell) for net in gate_pins.get(pin, [])]
        clocked = []
        others = []
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                load_cell, load_pins = netlist.instances[load]
                kind = liberty.kind[load_cell]
                if kind in ("flip-flop", "latch") and pin in liberty.clock_pins[load_cell]:
                    clocked.append(load)
                elif kind == "logic" and len(load_pins) == 2:
                    stack.extend(netlist.net(output) for output_pin in liberty.output_pins(load_cell)
                                 for output in load_pins.get(output_pin, []))
                else:
                    others.append(f"{load}.{pin}")
        if not clocked:
            fail(f"no flip-flop is clocked by {gate}")
        if others:
            note(f"{gate} also drives {len(others)} other pins, the first {others[0]}")
        still = [name for name in clocked if name in holding]
        counts = gates[gate]
        divider = gate in dividers
        open_in_reset = counts["reset_enabled"] == counts["reset"]
        saved = 0.0 if divider else (len(clocked) - len(still)) * liberty.area[mux_cell]
        added = liberty.area[gate_cell] + (liberty.area[or_cell] if open_in_reset else 0.0)
        registers = sorted({re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_[A-Z0-9_]+_$", "", name)).split(".")[-1]
                            for name in clocked})
        rows.append({"unit": gate.split(".")[0], "gate": gate, "registers": registers, "flops": len(clocked),
                     "still": len(still), "duty": counts["enabled"] / counts["cycles"],
                     "test": counts["test"] / counts["cycles"], "reset": open_in_reset, "saved": saved,
                     "added": added, "divider": divider, "cell": gate_cell})
        note(f"{gate}: {len(clocked)} flip-flops, {len(still)} still holding, enable duty "
             f"{100.0 * rows[-1]['duty']:.2f}%, {'open' if open_in_reset else 'not open'} in reset")

    # Write the table
    def shown(path):
        relative = os.path.relpath(os.path.abspath(path), ROOT)
        return os.path.abspath(path) if relative.startswith("..") else relative

    command = ["scripts/gate_table.py", "--tree", shown(args.tree), "--netlist", shown(args.netlist)]
    if args.workload_log:
        command += ["--workload-log", shown(args.workload_log)]
    if args.divider:
        command += [part for gate in args.divider for part in ("--divider", gate)]
    lines = [f".. Generated by {' '.join(command)}. Do not edit.", ""]
    lines += [f"Each gate's enable duty is the share of the {next(iter(gates.values()))['cycles']:,} clock "
              "cycles after reset release, in the workload run of the top-level testbench, in which the "
              "gate's enable was high. A flip-flop saves its hold multiplexer only when its D no longer reads "
              "its own output, and flip-flops that still do are counted as holding. The area saved is one "
              f"{mux_cell} ({liberty.area[mux_cell]:.5f} µm²) for each flip-flop that no longer holds. "
              "The area added is the gate cell, and an "
              f"{or_cell} ({liberty.area[or_cell]:.5f} µm²) where the gate stays open in reset.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Unit", "     - Gate", "     - Registers",
              "     - Flip-flops", "     - Still holding", "     - Enable duty (%)", "     - Test input duty (%)",
              "     - Open in reset", "     - Area saved (µm²)", "     - Area added (µm²)"]
    for row in rows:
        registers = ", ".join(row["registers"][:3]) + (f" and {len(row['registers']) - 3} more"
                                                       if len(row["registers"]) > 3 else "")
        lines += [f"   * - {row['unit']}", f"     - ``{row['gate']}``", f"     - {registers}",
                  f"     - {row['flops']:,}", f"     - {row['still']:,}", f"     - {100.0 * row['duty']:.2f}",
                  f"     - {100.0 * row['test']:.2f}", f"     - {'yes' if row['reset'] else 'no'}",
                  f"     - {'none, divided clock' if row['divider'] else format(row['saved'], '.3f')}",
                  f"     - {row['added']:.3f}"]
    banks = [row for row in rows if not row["divider"]]
    total_saved = sum(row["saved"] for row in banks)
    total_added = sum(row["added"] for row in banks)
    lines += ["   * - Total", f"     - {len(banks)} bank gate{'' if len(banks) == 1 else 's'}", "     -",
              f"     - {sum(row['flops'] for row in banks):,}", f"     - {sum(row['still'] for row in banks):,}",
              "     -", "     -", "     -", f"     - {total_saved:.3f}", f"     - {total_added:.3f}", ""]
    lines += [f"The totals leave out the gates of divided clocks ({', '.join(dividers)}). In all, the bank gates "
              f"change the cell area by {total_added - total_saved:+.3f} µm². The hold multiplexer is {mux_source}. "
              "Where the hold term shares a cell with the data term, part of that cell stays, so the area "
              "saved is an upper bound.", ""]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    note(f"wrote {args.out}")
    print("gate-table: PASS")


if __name__ == "__main__":
    main()
