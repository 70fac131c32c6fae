#!/usr/bin/env python3
"""Workload figure of 3.0 copies that lose rate"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

SUMMARY = re.compile(r"workload: in flight (-?\d+) at packet (\d+) and (-?\d+) at the end, "
                     r"(\d+) slots without a reply in the window")
FIGURE = re.compile(r"^FIGURE packet_cycles (\d+)$", re.MULTILINE)
EMPTY_NOTE = re.compile(r"(\d+) slot\(s\) without a reply between real packets \d+ and \d+, in the window")


def fail(message):
    print(f"workload-lost-rate: FAIL {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"workload-lost-rate: {message}", flush=True)


def make_copy(tree, work, patch):
    copy = os.path.join(work, "tree")
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree(tree, copy, symlinks=True)
    if patch is None:
        note(f"{os.path.basename(work)}: copy of {tree} without a patch")
        return copy
    with open(patch) as handle:
        status = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-s", "-d", copy], stdin=handle).returncode
    if status != 0:
        fail(f"{patch} does not apply to {tree}")
    note(f"{os.path.basename(work)}: applied {patch}")
    return copy


def build(copy, work, jobs):
    try:
        design = json.load(open(os.path.join(copy, "design.json")))
        config = tomllib.load(open(os.path.join(copy, "signoff", "oce_endpoint.toml"), "rb"))
    except (OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the copy's design.json or sign-off configuration: {error}")
    models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    files = [os.path.join(copy, path) for path in design["files"] + models + design["bench"]["files"]]
    top = design["bench"]["top"]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    cells = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    for path in files + [cells]:
        if not os.path.exists(path):
            fail(f"missing source {path}")

    # Build the testbench with the flags of the bench script
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", os.path.join(work, "obj_dir"), "-o", f"V{top}"] + files + ["-v", cells]
    log_path = os.path.join(work, "build.log")
    note(f"{os.path.basename(work)}: building {top}")
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        for line in [line.rstrip() for line in open(log_path) if line.startswith("%Error")][:10]:
            print(line)
        fail(f"the testbench build of {os.path.basename(work)} stopped, see {log_path}")
    note(f"{os.path.basename(work)}: built in {time.time() - start:.0f} s")
    return os.path.join(work, "obj_dir", f"V{top}"), design["clocks"][0]["period_ns"]


def run(name, binary, period, seed, work, timeout):
    log_path = os.path.join(work, f"workload_seed{seed}.log")
    command = [binary, "+test=workload", f"+seed={seed}", f"+period_ns={period}"]
    start = time.time()
    timed_out = False
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
        timed_out = True
    text = open(log_path, errors="replace").read()
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    figures = FIGURE.findall(text)
    summary = SUMMARY.search(text)
    result = {
        "name": name,
        "seed": seed,
        "log": log_path,
        "passed": status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text,
        "timed_out": timed_out,
        "error": errors[0] if errors else None,
        "figure": int(figures[-1]) if figures else None,
        "summary": summary.group(0) if summary else None,
        "in_flight": (int(summary.group(1)), int(summary.group(3))) if summary else None,
        "empty": int(summary.group(4)) if summary else None,
        "empty_notes": sum(int(count) for count in EMPTY_NOTE.findall(text)),
    }
    verdict = "BENCH PASS" if result["passed"] else ("timed out" if timed_out else "BENCH FAIL")
    note(f"{name} seed {seed}: {verdict}, figure {result['figure'] if figures else 'not printed'}, "
         f"{time.time() - start:.0f} s")
    return result


def main():
    parser = argparse.ArgumentParser(description="Workload figure of 3.0 copies with record-only patches")
    parser.add_argument("--tree", required=True, help="3.0 source copy")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seeds", default="1 2 3 4 5 6", help="seeds, separated by spaces")
    parser.add_argument("--slot", type=int, default=64, help="slot length that each copy must read above")
    parser.add_argument("--jobs", type=int, default=4, help="build threads and runs side by side")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take")
    parser.add_argument("--unpatched", action="store_true", help="build one copy without a patch")
    parser.add_argument("patches", nargs="*", help="record-only patches, one copy each")
    args = parser.parse_args()

    if not os.path.isfile(os.path.join(args.tree, "design.json")):
        fail(f"{args.tree} holds no design.json, run make s64-tree first")
    if args.unpatched:
        copies = [("unpatched", None)]
    else:
        if not args.patches:
            fail("no patches given")
        copies = [(os.path.splitext(os.path.basename(patch))[0], os.path.abspath(patch)) for patch in args.patches]
    seeds = [int(seed) for seed in args.seeds.split()]
    if not seeds:
        fail("no seeds given")

    # Build each copy
    binaries = {}
    for name, patch in copies:
        work = os.path.abspath(os.path.join(args.out, name))
        os.makedirs(work, exist_ok=True)
        copy = make_copy(args.tree, work, patch)
        binaries[name] = (build(copy, work, args.jobs), work)

    # Run the seeds side by side
    jobs = [(name, binary, period, seed, work, args.timeout)
            for name, ((binary, period), work) in binaries.items() for seed in seeds]
    note(f"running workload at seeds {' '.join(map(str, seeds))} on {len(copies)} copies, {args.jobs} at a time")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(*job), jobs))

    # Report each copy and seed
    problems = []
    lines = []
    for result in results:
        verdict = "BENCH PASS" if result["passed"] else ("timed out" if result["timed_out"] else "BENCH FAIL")
        figure = "none" if result["figure"] is None else str(result["figure"])
        lines.append(f"{result['name']} seed {result['seed']}: {verdict}, FIGURE {figure}")
        if result["error"]:
            lines.append(f"    first error: {result['error'][:200]}")
        lines.append(f"    {result['summary'] or 'no workload summary line'}")
        if result["summary"] and result["empty_notes"] != result["empty"]:
            lines.append(f"    the notes count {result['empty_notes']} slots without a reply, the summary {result['empty']}")
        if result["figure"] is None and result["error"] is None:
            problems.append(f"{result['name']} seed {result['seed']} printed no FIGURE and no ERROR")
        elif result["figure"] is not None and result["figure"] <= args.slot:
            problems.append(f"{result['name']} seed {result['seed']} reads {result['figure']}, "
                            f"not above the {args.slot}-cycle slot")
    print("\n".join(lines), flush=True)

    with open(os.path.join(args.out, "results.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    note(f"wrote {os.path.join(args.out, 'results.txt')}")

    for problem in problems:
        print(f"workload-lost-rate: {problem}")
    if problems:
        fail(f"{len(problems)} of {len(results)} runs do not show the loss of rate")
    print(f"workload-lost-rate: PASS every copy reads above {args.slot} or stops on a check at every seed")


if __name__ == "__main__":
    main()
