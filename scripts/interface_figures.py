#!/usr/bin/env python3
"""Receive check time and empty transmit boundaries of the top-level testbench"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = os.path.join(ROOT, "scripts", "interface_probe.sv")
UNITS_LINE = re.compile(r"^(\s*parameter\s+ROUND_UNITS\s*=\s*)\d+", re.MULTILINE)

PROBE_LINES = {
    "check": re.compile(r"^IFACE_PROBE check cycle (\d+) delay (\d+) result (pass|drop|replay|silent)$"),
    "boundary": re.compile(r"^IFACE_PROBE boundary cycle (\d+) send ([01]) enable ([01]) key_ok ([01]) seq_last ([01]) "
                           r"ks_ready ([01]) busy ([01]) slot (\d+)$"),
    "flush": re.compile(r"^IFACE_PROBE flush cycle (\d+)$"),
    "load": re.compile(r"^IFACE_PROBE load cycle (\d+) slot (\d+)$"),
    "done": re.compile(r"^IFACE_PROBE done cycle (\d+) slot (\d+)$"),
}


def fail(message):
    print(f"interface-figures: FAIL {message}")
    sys.exit(1)


def note(message):
    print(f"interface-figures: {message}", flush=True)


def read_tree(tree):
    try:
        design = json.load(open(os.path.join(tree, "design.json")))
        config = tomllib.load(open(os.path.join(tree, "signoff", "oce_endpoint.toml"), "rb"))
    except (OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the tree's design.json or sign-off configuration: {error}")
    models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    runs = []
    for entry in design["bench"]["plusargs"]:
        match = re.search(r"\+test=(\S+)", entry)
        if not match:
            fail(f"a run of design.json names no test: {entry}")
        runs.append((match.group(1), entry.split()))
    if not runs:
        fail("design.json lists no run")
    return design, models, runs


# Copy the RTL with another ROUND_UNITS default
def copy_rtl(tree, design, units, work):
    files = []
    for path in design["files"]:
        source = os.path.join(tree, path)
        target = os.path.join(work, "rtl_copy", path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        files.append(target)
    top = os.path.join(work, "rtl_copy", "rtl", "oce_endpoint.v")
    text = open(top).read()
    text, count = UNITS_LINE.subn(rf"\g<1>{units}", text)
    if count != 1:
        fail(f"rtl/oce_endpoint.v holds {count} ROUND_UNITS defaults, not one")
    open(top, "w").write(text)
    return files


def build(tree, design, models, units, work):
    top = design["bench"]["top"]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    cells = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    for path in (cells, PROBE):
        if not os.path.exists(path):
            fail(f"missing {path}")
    files = copy_rtl(tree, design, units, work)
    files += [os.path.join(tree, path) for path in models + design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", os.path.join(work, "obj_dir"), "-o", f"V{top}"] + files + \
              [PROBE, "-v", cells]
    log_path = os.path.join(work, "build.log")
    note(f"{units} units: building {top} with the probe")
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(part) for part in command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"{units} units: the testbench build stopped, see {log_path}")
    return os.path.join(work, "obj_dir", f"V{top}")


def run(binary, name, arguments, period, work):
    log_path = os.path.join(work, f"{name}.log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run([binary] + arguments + [f"+period_ns={period}"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=900).returncode
    except subprocess.TimeoutExpired:
        fail(f"{name} timed out after 900 s, see {log_path}")
    return name, log_path, status, time.time() - start


def read_log(path):
    found = {kind: [] for kind in PROBE_LINES}
    text = open(path).read()
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("IFACE_PROBE"):
            continue
        for kind, pattern in PROBE_LINES.items():
            match = pattern.match(line)
            if match:
                found[kind].append(tuple(match.groups()))
                break
        else:
            fail(f"{path} line {number} does not parse: {line}")
    return text, found


# Count the enabled boundaries after an event that fail the named conditions, up to the first that passes them
# or the next discard, whichever comes first
def empty_after(event, boundaries, conditions, flushes):
    later = [cycle for cycle in flushes if cycle > event]
    limit = later[0] if later else None
    count = 0
    for boundary in boundaries:
        if boundary["cycle"] <= event or not boundary["enable"]:
            continue
        if limit is not None and boundary["cycle"] > limit:
            break
        if all(boundary[name] for name in conditions):
            break
        count += 1
    return count


def enabled_before(cycle, boundaries):
    before = [boundary for boundary in boundaries if boundary["cycle"] <= cycle]
    return before[-1] if before and before[-1]["enable"] else None


def figures(found):
    boundaries = [dict(cycle=int(c), send=s == "1", enable=e == "1", key_ok=k == "1", seq_last=q == "1",
                       ks_ready=r == "1", busy=b == "1", slot=int(n)) for c, s, e, k, q, r, b, n in found["boundary"]]
    flushes = [int(cycle) for (cycle,) in found["flush"]]

    # Checks, each with the discards that fell between its last beat and its end
    delays = []
    for cycle, delay, result in found["check"]:
        end, start = int(cycle), int(cycle) - int(delay)
        discards = sum(1 for flush in flushes if start < flush <= end)
        delays.append((int(delay), end, result, discards))

    # Discarding writes while enabled
    discards = []
    for cycle in flushes:
        if enabled_before(cycle, boundaries):
            discards.append((empty_after(cycle, boundaries, ("ks_ready",), flushes), cycle))

    # Loads of the transmit slot while enabled, each with its own discard at the KEY_CMD write
    loads = []
    durations = []
    loads_at = [int(cycle) for cycle, _ in found["load"]]
    for index, (cycle, slot) in enumerate(found["load"]):
        limit = loads_at[index + 1] if index + 1 < len(loads_at) else None
        ends = [int(done) for done, done_slot in found["done"]
                if int(done) > int(cycle) and (limit is None or int(done) <= limit) and done_slot == slot]
        if ends:
            durations.append(ends[0] - int(cycle))
        boundary = enabled_before(int(cycle), boundaries)
        if boundary and boundary["slot"] == int(slot):
            loads.append((empty_after(int(cycle), boundaries, ("key_ok", "ks_ready"), flushes), int(cycle)))
    return delays, discards, loads, durations


def worst(items):
    return max(items) if items else None


def main():
    parser = argparse.ArgumentParser(description="Receive check time and empty transmit boundaries, by ROUND_UNITS")
    parser.add_argument("--tree", required=True, help="source copy with design.json, rtl/ and tb/")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--units", default="1,2,3", help="ROUND_UNITS values, comma-separated")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--record", help="copy of the record to write as well, such as runs/interface_figures.rst")
    args = parser.parse_args()
    design, models, runs = read_tree(args.tree)
    period = design["clocks"][0]["period_ns"]
    units_list = [int(value) for value in args.units.split(",")]

    results = []
    for units in units_list:
        work = os.path.abspath(os.path.join(args.out, f"units_{units}"))
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        binary = build(args.tree, design, models, units, work)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            done = list(pool.map(lambda item: run(binary, item[0], item[1], period, work), runs))
        delays, discards, loads, durations, passed = [], [], [], [], []
        for name, path, status, seconds in done:
            text, found = read_log(path)
            if not any(found.values()):
                fail(f"{units} units: {name} printed no probe line, see {path}")
            run_delays, run_discards, run_loads, run_durations = figures(found)
            durations += run_durations
            delays += [(delay, name, cycle, result, count) for delay, cycle, result, count in run_delays]
            discards += [(gap, name, cycle) for gap, cycle in run_discards]
            loads += [(gap, name, cycle) for gap, cycle in run_loads]
            bench_pass = status == 0 and "BENCH PASS" in text
            passed.append((name, bench_pass))
            note(f"{units} units: {name} exit {status} in {seconds:.0f} s, {len(run_delays)} checks, "
                 f"{len(run_discards)} discards, {len(run_loads)} loads of the transmit slot")
        results.append((units, 192 // units, delays, discards, loads, durations, passed))

    # Table
    lines = []
    header = ["ROUND_UNITS", "Slot", "Runs passed", "Packets checked",
              "Longest check after the last beat, no discard during it", "Longest check after the last beat",
              "Discarding writes while enabled", "Most empty boundaries after one",
              "Loads of the transmit slot while enabled", "Most empty boundaries after one", "Longest key load"]
    rows = []
    for units, slot, delays, discards, loads, durations, passed in results:
        longest = worst(delays)
        quiet = worst([item for item in delays if item[4] == 0])
        discard = worst(discards)
        load = worst(loads)
        rows.append([str(units), f"{slot} cycles", f"{sum(ok for _, ok in passed)} of {len(passed)}", str(len(delays)),
                     f"{quiet[0]} cycles ({quiet[1]}, cycle {quiet[2]}, {quiet[3]})" if quiet else "none",
                     f"{longest[0]} cycles ({longest[1]}, cycle {longest[2]}, {longest[3]}, {longest[4]} discards during it)"
                     if longest else "none",
                     str(len(discards)), f"{discard[0]} ({discard[1]}, cycle {discard[2]})" if discard else "none",
                     str(len(loads)), f"{load[0]} ({load[1]}, cycle {load[2]})" if load else "none",
                     f"{max(durations)} cycles of {len(durations)}" if durations else "none"])
        failed = [name for name, ok in passed if not ok]
        note(f"{units} units: longest check {rows[-1][4]} without a discard and {rows[-1][5]} in all, "
             f"discards {rows[-1][7]}, loads {rows[-1][9]}, longest key load {rows[-1][10]}"
             + (f", testbench failed in {', '.join(failed)}" if failed else ""))
    command = " ".join(["scripts/interface_figures.py", "--tree", args.tree, "--out", args.out, "--units", args.units] +
                       (["--record", args.record] if args.record else []))
    lines += ["Receive check time and empty transmit boundaries", "=" * 48, "",
              f"Generated by ``{command}``. Do not edit.", "",
              "Every run of the copy's ``design.json`` ran with the probe ``scripts/interface_probe.sv`` bound into",
              "``oce_endpoint``, on the copy's RTL with the ``ROUND_UNITS`` default of each row. A check ends at the",
              "edge at which the registers take the receive path's verdict. A discarding write or a load counts when",
              "the block was enabled at the boundary before it. An empty boundary is an enabled boundary after the",
              "event whose keystream (and, after a load, whose key slot) was not ready, counted up to the first one",
              "that was or up to the next discard.", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    for units, _, _, _, _, _, passed in results:
        failed = [name for name, ok in passed if not ok]
        lines.append(f"With ``ROUND_UNITS`` = {units} the testbench " +
                     (f"failed in {', '.join(failed)}." if failed else f"passed all {len(passed)} runs."))
    lines += ["", "The figures are the longest seen in these runs, not bounds. A testbench run that loads the key slot",
              "in ``TX_KEY_SLOT`` while the block is enabled counts in the loads column, and where it reads 0 no",
              "run did, so the empty boundaries after such a load are not measured here.", ""]
    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "interface_figures.rst")
    for target in [path] + ([args.record] if args.record else []):
        open(target, "w").write("\n".join(lines))
        note(f"wrote {target}")
    print("interface-figures: done")


if __name__ == "__main__":
    main()
