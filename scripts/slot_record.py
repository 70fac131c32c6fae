#!/usr/bin/env python3
"""Slot record of the top-level testbench"""

import argparse
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = os.path.join(ROOT, "tests", "slot64", "oce_slot_probe.sv")
RUNS = ("workload", "gaps")
# The receive tag budget is stated for the 64-cycle slot only
RX_TAG_BUDGET = {64: 40}
FIRST_COUNTED = 8

PROBE_LINES = {
    "design": re.compile(r"^SLOT_PROBE design units (\d+)$"),
    "slot": re.compile(r"^SLOT_PROBE slot (\d+) start (\d+) length (\d+) send ([01]) real ([01]) engine (\d+) "
                       r"unit_cycles (\d+) ghash (\d+)$"),
    "tx_tag": re.compile(r"^SLOT_PROBE tx_tag slot (\d+) cycle (\d+)$"),
    "rx_tag": re.compile(r"^SLOT_PROBE rx_tag packet (\d+) delay (\d+) result (pass|drop|replay)$"),
    "rx_target": re.compile(r"^SLOT_PROBE rx_target move (\d+) period (\d+)$"),
    "rx_miss": re.compile(r"^SLOT_PROBE rx_miss header (\d+) wait (\d+)$"),
    "rx_stall": re.compile(r"^SLOT_PROBE rx_stall start (\d+) wait (\d+)$"),
    "end": re.compile(r"^SLOT_PROBE end cycles (\d+) slots (\d+) rx_unmatched (\d+) tx_tag_pending ([01])$"),
}


def fail(message):
    print(f"slot-record: FAIL {message}")
    sys.exit(1)


def note(message):
    print(f"slot-record: {message}", flush=True)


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
    runs = {}
    for entry in design["bench"]["plusargs"]:
        match = re.search(r"\+test=(\S+)", entry)
        if match and match.group(1) in RUNS:
            runs[match.group(1)] = entry.split()
    missing = [name for name in RUNS if name not in runs]
    if missing:
        fail(f"design.json of {tree} lists no run {', '.join(missing)}")
    return design, files, runs


def build(design, files, work):
    top = design["bench"]["top"]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    cells = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    if not os.path.exists(cells):
        fail(f"missing the kit's cell models {cells}")
    if not os.path.exists(PROBE):
        fail(f"missing the probe {PROBE}")

    # Build the testbench with the probe bound into the endpoint
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", os.path.join(work, "obj_dir"), "-o", f"V{top}"] + files + \
              [PROBE, "-v", cells]
    log_path = os.path.join(work, "build.log")
    note(f"building {top} with the slot probe")
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(part) for part in command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        errors = [line.rstrip() for line in open(log_path) if line.startswith("%Error")]
        for line in errors[:10]:
            print(line)
        fail(f"the testbench build stopped (a probe signal missing from this RTL shows above), see {log_path}")
    note(f"built in {time.time() - start:.0f} s")
    return os.path.join(work, "obj_dir", f"V{top}")


def run(binary, name, arguments, period, work):
    log_path = os.path.join(work, f"{name}.log")
    command = [binary] + arguments + [f"+period_ns={period}"]
    note(f"running {' '.join(arguments)}")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
    except subprocess.TimeoutExpired:
        fail(f"{name} timed out after 600 s, see {log_path}")
    note(f"{name} ran in {time.time() - start:.0f} s with exit {status}")
    return log_path, status


def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = {kind: [] for kind in PROBE_LINES}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("SLOT_PROBE"):
            continue
        line = line.strip()
        for kind, pattern in PROBE_LINES.items():
            match = pattern.match(line)
            if match:
                found[kind].append(tuple(match.groups()))
                break
        else:
            fail(f"cannot parse line {number} of {path}: {line[:120]}")
    if not any(found.values()):
        fail(f"{path} holds no probe lines")
    if len(found["design"]) != 1 or len(found["end"]) > 1:
        fail(f"{path} holds {len(found['design'])} opening and {len(found['end'])} closing probe lines")
    return text, found


def median(values):
    return statistics.median(values) if values else None


def shown(value, digits=0):
    if value is None:
        return "none"
    return f"{value:.{digits}f}"


def figures(name, text, found, status):
    units = int(found["design"][0][0])
    closed = bool(found["end"])
    unmatched = int(found["end"][0][2]) if closed else 0
    tag_pending = closed and found["end"][0][3] == "1"

    # Take the slot length from the design
    slots = [{"length": int(length), "send": send == "1", "real": real == "1", "engine": int(engine),
              "unit_cycles": int(unit_cycles), "ghash": int(ghash)}
             for _, _, length, send, real, engine, unit_cycles, ghash in found["slot"]]
    if not slots:
        fail(f"{name}: the probe saw no slot boundary")
    lengths = sorted({slot["length"] for slot in slots})
    if len(lengths) != 1:
        fail(f"{name}: slot windows of {lengths} cycles")
    slot_length = lengths[0]
    if slot_length != 192 // units:
        fail(f"{name}: a slot of {slot_length} cycles at {units} round units")

    # Keep the slots from the first packet sent
    first = next((position for position, slot in enumerate(slots) if slot["send"]), None)
    if first is None:
        fail(f"{name}: no packet was sent")
    active = slots[first:]

    # Count the slots without a real packet after real packet 8
    real = [position for position, slot in enumerate(active) if slot["real"]]
    if len(real) > FIRST_COUNTED:
        span = active[real[FIRST_COUNTED]:real[-1] + 1]
        skipped = sum(1 for slot in span if not slot["real"])
        skipped_text = f"{skipped} of {len(span) - 1} slots (real packets {FIRST_COUNTED} to {len(real) - 1})"
    else:
        skipped_text = f"none counted, {len(real)} real packets"
    bench_skipped = re.findall(r"(\d+) slots skipped", text)

    # Hold the transmit tag to the cycle before beat 6 is sent, since beat 0 leaves at cycle S - 24
    tx_tags = [int(cycle) for _, cycle in found["tx_tag"]]
    tx_budget = slot_length - 19
    rx_tags = [int(delay) for _, delay, _ in found["rx_tag"]]
    periods = [int(period) for _, period in found["rx_target"]]
    waits = [int(wait) for _, wait in found["rx_miss"]]
    stalls = [int(wait) for _, wait in found["rx_stall"]]

    # Read the bench's own verdict
    passed = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    figure = re.findall(r"^FIGURE packet_cycles (\d+)$", text, re.MULTILINE)

    late_tx = sum(1 for cycle in tx_tags if cycle > tx_budget)
    rx_budget = RX_TAG_BUDGET.get(slot_length)
    rx_over = ""
    if rx_budget is not None:
        rx_over = f" ({sum(1 for delay in rx_tags if delay > rx_budget)} of {len(rx_tags)} over)"
    engine = [slot["engine"] for slot in active]
    unit_cycles = [slot["unit_cycles"] for slot in active]
    ghash = [slot["ghash"] for slot in active]
    rows = [
        ("Slot length (cycles)", "u_tx_path.slot_start spacing", f"{slot_length} at {units} round units", ""),
        ("Keystream engine busy cycles a slot (mean, max)", "u_keystream_engine.g_unit[*].u_round.running, any unit",
         f"{statistics.mean(engine):.1f}, {max(engine)}", f"{slot_length}"),
        ("Round unit cycles a slot (mean, max)", "u_keystream_engine.g_unit[*].u_round.running, summed",
         f"{statistics.mean(unit_cycles):.1f}, {max(unit_cycles)}", f"{units * slot_length}"),
        ("GHASH busy cycles a slot (mean, max)", "u_ghash.busy",
         f"{statistics.mean(ghash):.1f}, {max(ghash)}", f"{slot_length}"),
        ("Transmit tag ready, cycle of the slot (latest, median)", "u_tx_path.tag_ready after u_tx_path.send",
         f"{shown(max(tx_tags) if tx_tags else None)}, {shown(median(tx_tags), 1)}"
         f" ({late_tx} of {len(tx_tags)} late{', one still pending' if tag_pending else ''})", f"{tx_budget}"),
        ("Receive tag after the last beat (median, max)",
         "u_rx_path.pass, drop or replay after link_rx_last taken",
         f"{shown(median(rx_tags), 1)}, {shown(max(rx_tags) if rx_tags else None)}{rx_over}",
         "none stated" if rx_budget is None else f"about {rx_budget}"),
        ("Receive target period (median, max)", "u_keystream_engine.rx_target_seq and rx_target_slot",
         f"{shown(median(periods), 1)}, {shown(max(periods) if periods else None)}", f"{slot_length}"),
        ("Slots without a real packet after real packet 8", "u_tx_path.send and pick_valid", skipped_text, "0"),
        ("Empty slots, as the testbench counts them", "testbench note",
         bench_skipped[-1] if bench_skipped else "not printed", ""),
        ("Longest link_rx_ready wait after a header not predicted", "link_rx_valid and not link_rx_ready after "
         "u_rx_path.set_target_header", f"{shown(max(waits) if waits else None)} ({len(waits)} headers)",
         f"{slot_length}"),
        ("Longest link_rx_ready wait that began outside those windows", "link_rx_valid and not link_rx_ready",
         f"{shown(max(stalls) if stalls else None)} ({len(stalls)} waits)", ""),
        ("Testbench result", "BENCH line and exit status",
         ("PASS" if passed else f"FAIL ({len(errors)} errors)"), "PASS"),
        ("FIGURE packet_cycles", "testbench FIGURE line", figure[-1] if figure else "not printed",
         f"{slot_length}" if name == "workload" else ""),
    ]
    extra = {"slots": len(active), "unmatched": unmatched, "errors": errors[:3], "passed": passed,
             "closed": closed}
    return rows, extra


def print_table(name, rows):
    widths = [max(len(row[column]) for row in rows + [("Figure", "Signal", "Value", "Budget")])
              for column in range(4)]
    print(f"\n{name}")
    for row in [("Figure", "Signal", "Value", "Budget")] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def write_rst(path, tree, command, results):
    lines = [f".. Generated by {command}. Do not edit.", "", "Slot record", "===========", "",
             f"The figures below come from the top-level testbench built from ``{tree}`` with the slot probe "
             "bound into ``oce_endpoint``. A slot is the window between two transmit slot boundaries, and the "
             "mean and maximum are taken over every slot from the first packet sent to the end of the run.", ""]
    for name, rows, extra in results:
        title = f"Run {name}"
        lines += [title, "-" * len(title), "", f"The probe saw {extra['slots']} slots from the first packet sent."]
        if not extra["closed"]:
            lines[-1] += (" The testbench stopped on its failure assertion before the probe's closing line, so a "
                          "wait or tag still open at that point is not counted.")
        lines.append("")
        if extra["errors"]:
            lines += ["The testbench reported, first:", ""]
            lines += [f"   ``{error[:140]}``" for error in extra["errors"]] + [""]
        lines += [".. list-table::", "   :header-rows: 1", "", "   * - Figure", "     - Signal", "     - Value",
                  "     - Budget"]
        for figure, signal, value, budget in rows:
            lines += [line.rstrip() for line in (f"   * - {figure}", f"     - {signal}", f"     - {value}",
                                                 f"     - {budget}")]
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Slot figures of the top-level testbench with the slot probe")
    parser.add_argument("--tree", required=True, help="source copy with design.json, rtl/ and tb/")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--from-logs", help="folder of earlier workload.log and gaps.log, instead of new runs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    design, files, runs = read_tree(args.tree)

    # Build and run, or read earlier logs
    logs = {}
    if args.from_logs:
        for name in RUNS:
            path = os.path.join(args.from_logs, f"{name}.log")
            note(f"reading {path}")
            if not os.path.exists(path):
                fail(f"missing {path}")
            logs[name] = (path, 0 if "BENCH PASS" in open(path).read() else 1)
    else:
        binary = build(design, files, os.path.abspath(args.out))
        period = design["clocks"][0]["period_ns"]
        for name in RUNS:
            logs[name] = run(binary, name, runs[name], period, args.out)

    # Read the probe lines
    results = []
    for name in RUNS:
        path, status = logs[name]
        text, found = read_log(path)
        rows, extra = figures(name, text, found, status)
        note(f"{name}: {sum(len(values) for values in found.values())} probe lines, "
             f"testbench {'PASS' if extra['passed'] else 'FAIL'}")
        if not extra["closed"]:
            note(f"{name}: the run stopped before the probe's closing line")
        if extra["unmatched"]:
            note(f"{name}: {extra['unmatched']} last receive beats had no verdict by the end of the run")
        results.append((name, rows, extra))

    for name, rows, _ in results:
        print_table(name, rows)
    print()

    command = " ".join(["scripts/slot_record.py", "--tree", args.tree, "--out", args.out] +
                       (["--from-logs", args.from_logs] if args.from_logs else []))
    path = os.path.join(args.out, "slot_record.rst")
    write_rst(path, args.tree, command, results)
    note(f"wrote {path}")
    print("slot-record: PASS" if all(extra["passed"] for _, _, extra in results)
          else "slot-record: done, the testbench failed in some runs (see the tables)")


if __name__ == "__main__":
    main()
