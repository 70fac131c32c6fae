#!/usr/bin/env python3
"""Macro port trace comparison"""

import argparse
import collections
import concurrent.futures
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR = os.path.join(ROOT, "tests", "slot64_lp", "oce_macro_trace.sv")
PORTS = 16
RUN_SECONDS = 600

PORT_LINE = re.compile(r"^MACRO_TRACE (\S+) port (rclk|wclk|clk)$")
WRITE_LINE = re.compile(r"^MACRO_TRACE (\S+) (\d+) W ([0-9a-fxz]+) ([0-9a-fxz]+) ([0-9a-fxz]+)$")
READ_LINE = re.compile(r"^MACRO_TRACE (\S+) (\d+) R ([0-9a-fxz]+) ([0-9a-fxz]+)$")


class Failure(Exception):
    pass


def note(message):
    print(f"macro-trace: {message}", flush=True)


def read_copy(label, tree):
    try:
        design = json.load(open(os.path.join(tree, "design.json")))
        config = tomllib.load(open(os.path.join(tree, "signoff", "oce_endpoint.toml"), "rb"))
    except (OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{label}: cannot read the copy's design.json or sign-off configuration: {error}")
    models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    if len(models) != 3:
        raise Failure(f"{label}: the sign-off configuration names {len(models)} macro models, expected 3")
    files = design["files"] + models + design["bench"]["files"]
    files = [os.path.join(tree, path) for path in files]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise Failure(f"{label}: missing source {missing[0]}")
    runs = design["bench"]["plusargs"]
    if not runs:
        raise Failure(f"{label}: design.json lists no bench runs")
    return {"label": label, "tree": tree, "files": files, "top": design["bench"]["top"],
            "period": design["clocks"][0]["period_ns"], "runs": runs}


def run_name(entry):
    return re.sub(r" \+", ",", entry.lstrip("+"))


def file_name(name):
    return re.sub(r"[^A-Za-z0-9=,_.-]", "_", name)


def build(copy, cells, work):
    # Build the bench with the monitor bound into the macro models
    top = copy["top"]
    binary = os.path.join(work, "obj_dir", f"V{top}")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", os.path.join(work, "obj_dir"), "-o", f"V{top}"] + \
        copy["files"] + [MONITOR, "-v", cells]

    # Reuse a build whose command and sources are unchanged
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    digest = hashlib.sha256((version + " ".join(command)).encode())
    for path in copy["files"] + [MONITOR, cells]:
        digest.update(open(path, "rb").read())
    stamp = os.path.join(work, "build.sha256")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        note(f"{copy['label']}: reusing the build in {work}, its sources are unchanged")
        return binary

    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    log_path = os.path.join(work, "build.log")
    note(f"{copy['label']}: building {top} from {copy['tree']} with the macro monitor")
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        for line in [line.rstrip() for line in open(log_path) if line.startswith("%Error")][:10]:
            print(line)
        raise Failure(f"{copy['label']}: the build stopped, see {log_path}")
    with open(stamp, "w") as out:
        out.write(digest.hexdigest())

    # Drop the precompiled headers, which are most of the build's disk
    for name in os.listdir(os.path.join(work, "obj_dir")):
        if name.endswith(".gch"):
            os.remove(os.path.join(work, "obj_dir", name))
    note(f"{copy['label']}: built in {time.time() - start:.0f} s")
    return binary


def simulate(label, binary, entry, period, log_path):
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run([binary] + entry.split() + [f"+period_ns={period}"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        status = None
    return label, entry, status, time.time() - start


def read_log(log_path, status):
    # Keep each port's samples in order, and fail on a trace line that does not parse
    ports = {}
    lines = collections.deque(maxlen=8)
    bench_failed = False
    try:
        text = open(log_path)
    except OSError as error:
        raise Failure(f"cannot read {log_path}: {error.strerror}")
    with text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if line.strip():
                lines.append(line)
            if "BENCH FAIL" in line or line.startswith("%Error"):
                bench_failed = True
            if not line.startswith("MACRO_TRACE"):
                continue
            match = PORT_LINE.match(line)
            if match:
                if match.group(1) in ports:
                    raise Failure(f"{log_path} line {number} names {match.group(1)} twice")
                ports[match.group(1)] = []
                continue
            match = WRITE_LINE.match(line) or READ_LINE.match(line)
            if not match or match.group(1) not in ports:
                raise Failure(f"cannot parse line {number} of {log_path}: {line[:120]}")
            ports[match.group(1)].append((number, line[len("MACRO_TRACE ") + len(match.group(1)) + 1:]))
    if not ports:
        raise Failure(f"{log_path} is empty or holds no trace")
    if len(ports) != PORTS:
        raise Failure(f"{log_path} names {len(ports)} macro ports, expected {PORTS}")

    # Take the bench's verdict from its exit status and last line
    verdict = [line for line in lines if not line.startswith("- ")]
    passed = status == 0 and not bench_failed and bool(verdict) and verdict[-1] == "BENCH PASS"
    return ports, passed


def short(path):
    # Shorten oce_endpoint_tb.dut.u_keys0.u_mem.u_trace_clk to u_keys0.clk
    parts = path.split(".")
    return f"{parts[-3]}.{parts[-1].replace('u_trace_', '')}" if len(parts) >= 3 else path


def compare(name, logs, statuses):
    # Compare the two copies' logs port by port
    labels = list(logs)
    traces = {}
    verdicts = {}
    for label in labels:
        traces[label], verdicts[label] = read_log(logs[label], statuses[label])
    reference, other = labels
    differences = 0
    total = 0
    rows = []
    ports = sorted(set(traces[reference]) | set(traces[other]))
    for port in ports:
        if port not in traces[reference] or port not in traces[other]:
            differences += 1
            rows.append(f"  {short(port):16} missing in {reference if port not in traces[reference] else other}")
            continue
        first = traces[reference][port]
        second = traces[other][port]
        compared = min(len(first), len(second))
        total += compared
        mismatch = next((index for index in range(compared) if first[index][1] != second[index][1]), None)
        if not first and not second:
            rows.append(f"  {short(port):16} not accessed in either copy")
            continue
        if mismatch is None and len(first) == len(second):
            rows.append(f"  {short(port):16} {len(first):7d} samples equal")
            continue
        differences += 1
        if mismatch is None:
            longer, label = (first, reference) if len(first) > len(second) else (second, other)
            rows.append(f"  {short(port):16} {compared:7d} samples equal, then {label} has {len(longer) - compared} "
                        f"more, first at line {longer[compared][0]}: {longer[compared][1][:100]}")
        else:
            rows.append(f"  {short(port):16} differs at sample {mismatch + 1} of {compared}")
            rows.append(f"    {reference} line {first[mismatch][0]}: {first[mismatch][1][:100]}")
            rows.append(f"    {other} line {second[mismatch][0]}: {second[mismatch][1][:100]}")
    bench = ", ".join(f"{label} {'BENCH PASS' if verdicts[label] else 'BENCH FAIL'}" for label in labels)
    if differences:
        note(f"{name}: FAIL {differences} of {len(ports)} ports differ, {total} samples compared ({bench})")
    else:
        note(f"{name}: {total} samples at {len(ports)} ports equal ({bench})")
    for row in rows:
        print(row)
    return differences, total, all(verdicts.values())


def compress(path):
    with open(path, "rb") as source, gzip.open(path + ".gz", "wb", compresslevel=1) as target:
        shutil.copyfileobj(source, target)
    os.remove(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", action="append", required=True, metavar="LABEL=TREE",
                        help="a source copy, given twice: the reference first")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    start = time.time()

    try:
        # Read both copies and hold them to the same runs
        if len(options.copy) != 2 or any("=" not in item for item in options.copy):
            raise Failure("give exactly two copies as LABEL=TREE")
        copies = [read_copy(*item.split("=", 1)) for item in options.copy]
        if copies[0]["runs"] != copies[1]["runs"]:
            raise Failure(f"the copies' bench runs differ: {copies[0]['runs']} against {copies[1]['runs']}")
        if copies[0]["period"] != copies[1]["period"]:
            raise Failure("the copies' clock periods differ")
        if not os.path.exists(MONITOR):
            raise Failure(f"missing the monitor {MONITOR}")
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Failure("FLOW_HOME is not set")
        cells = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell",
                             "asap7sc7p5t_SEQ_RVT_TT_220101.v")
        if not os.path.exists(cells):
            raise Failure(f"missing the kit's cell models {cells}")
        runs = copies[0]["runs"]
        names = [run_name(entry) for entry in runs]
        note(f"{len(runs)} bench runs on {copies[0]['label']} ({copies[0]['tree']}) and "
             f"{copies[1]['label']} ({copies[1]['tree']})")

        # Build each copy in turn, each build on four jobs
        binaries = {}
        for copy in copies:
            binaries[copy["label"]] = build(copy, cells, os.path.join(options.out, copy["label"], "build"))

        # Run every entry on both copies, a few at a time
        logs = {name: {} for name in names}
        statuses = {name: {} for name in names}
        for copy in copies:
            folder = os.path.join(options.out, copy["label"], "runs")
            os.makedirs(folder, exist_ok=True)
            for name in names:
                log_path = os.path.join(folder, f"{file_name(name)}.log")
                for stale in (log_path, log_path + ".gz"):
                    if os.path.exists(stale):
                        os.remove(stale)
                logs[name][copy["label"]] = log_path
        jobs = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            for entry, name in zip(runs, names):
                for copy in copies:
                    jobs.append(pool.submit(simulate, copy["label"], binaries[copy["label"]], entry,
                                            copy["period"], logs[name][copy["label"]]))
            timed_out = []
            for job in concurrent.futures.as_completed(jobs):
                label, entry, status, seconds = job.result()
                statuses[run_name(entry)][label] = status
                if status is None:
                    timed_out.append(f"{label} {entry}")
                    note(f"{label} {entry}: timed out after {RUN_SECONDS} s")
                else:
                    note(f"{label} {entry}: ran in {seconds:.1f} s with exit {status}")
        if timed_out:
            raise Failure(f"{len(timed_out)} runs timed out: {'; '.join(timed_out)}")

        # Compare run by run
        failed_runs = []
        failed_bench = []
        samples = 0
        for name in names:
            differences, total, bench_passed = compare(name, logs[name], statuses[name])
            samples += total
            if differences:
                failed_runs.append(name)
            if not bench_passed:
                failed_bench.append(name)
            for path in logs[name].values():
                compress(path)
    except Failure as failure:
        print(f"macro-trace: FAIL {failure}")
        return 1

    seconds = time.time() - start
    if failed_runs:
        print(f"macro-trace: FAIL the macro port traces differ in {len(failed_runs)} of {len(names)} runs: "
              f"{' '.join(failed_runs)} ({seconds:.0f} s)")
        return 1
    if failed_bench:
        print(f"macro-trace: FAIL the traces are equal but the bench failed in {' '.join(failed_bench)} "
              f"({seconds:.0f} s)")
        return 1
    print(f"macro-trace: PASS {len(names)} runs, {PORTS} ports each, {samples} samples equal on "
          f"{copies[0]['label']} and {copies[1]['label']} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
