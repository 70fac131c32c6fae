#!/usr/bin/env python3
# Cell list check

import argparse
import fnmatch
import gzip
import os
import re
import sys

NEEDED = ["DONT_USE_CELLS", "TECH_DONT_USE", "TECH_HOLD_BUFFERS", "OCE_HOLD_BUFFERS", "SLOW_LIB_FILES", "FAST_LIB_FILES"]
CELL_LINE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
LOG_LIST = re.compile(r"\bset_dont_use\s+(.*)$")


def say(text):
    print(f"cell-lists: {text}", flush=True)


def cannot_run(text):
    say(f"FAIL {text}")
    sys.exit(2)


def read_settings(path):
    if not os.path.isfile(path):
        cannot_run(f"no settings file {path}")
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = re.match(r"^([A-Z0-9_]+): ?(.*)$", line)
            if not match or match.group(1) not in NEEDED:
                cannot_run(f"{path}:{number} is not a printed setting: {line[:120]}")
            if match.group(1) in settings:
                cannot_run(f"{path}:{number} prints {match.group(1)} twice")
            settings[match.group(1)] = match.group(2).split()
    missing = [name for name in NEEDED if name not in settings]
    if missing:
        cannot_run(f"{path} lacks {' '.join(missing)}")
    return settings


def liberty_cells(paths):
    cells = set()
    for path in paths:
        if not os.path.isfile(path):
            cannot_run(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        found = 0
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                match = CELL_LINE.match(line)
                if match:
                    cells.add(match.group(1))
                    found += 1
        if found == 0:
            cannot_run(f"no cell in {path}")
    return cells


def is_pattern(entry):
    return any(mark in entry for mark in "*?[")


def expand(entries, cells):
    names = set()
    unmatched = []
    for entry in entries:
        if is_pattern(entry):
            hits = {name for name in cells if fnmatch.fnmatchcase(name, entry)}
            if not hits:
                unmatched.append(entry)
            names |= hits
        else:
            if entry not in cells:
                unmatched.append(entry)
            names.add(entry)
    return names, unmatched


def describe(label, entries, names, unmatched):
    patterns = sum(1 for entry in entries if is_pattern(entry))
    noun = "entry" if len(entries) == 1 else "entries"
    say(f"{label}: {len(entries)} {noun} ({patterns} patterns), {len(names)} cells")
    if unmatched:
        say(f"{label}: {len(unmatched)} entries match no Liberty cell: {' '.join(unmatched[:8])}")


def compare(label, flow_names, setup_names, setup_label, show):
    only_flow = sorted(flow_names - setup_names)
    only_setup = sorted(setup_names - flow_names)
    if not only_flow and not only_setup:
        say(f"{label}: same {len(flow_names)} cells as {setup_label}")
        return 0
    say(f"{label}: differs from {setup_label}, {len(only_flow)} cells only in {label}, "
        f"{len(only_setup)} only in {setup_label}")
    if only_flow:
        say(f"  only in {label}: {' '.join(only_flow[:show])}{' ...' if len(only_flow) > show else ''}")
    if only_setup:
        say(f"  only in {setup_label}: {' '.join(only_setup[:show])}{' ...' if len(only_setup) > show else ''}")
    return 1


def check_logs(folder, setup_names, cells, show):
    if not folder:
        return 0
    if not os.path.isdir(folder):
        say(f"logs: no stage logs in {folder}, only the settings were compared")
        return 0
    logs = sorted(name for name in os.listdir(folder) if name.endswith(".log"))
    if not logs:
        say(f"logs: no stage logs in {folder}, only the settings were compared")
        return 0
    differences = 0
    recorded = 0
    for name in logs:
        with open(os.path.join(folder, name), errors="replace") as handle:
            lists = [match.group(1) for match in map(LOG_LIST.search, handle) if match]
        for text in lists:
            recorded += 1
            entries = text.replace("{", " ").replace("}", " ").split()
            names, _ = expand(entries, cells)
            differences += compare(f"{name} set_dont_use", names, setup_names, "TECH_DONT_USE", show)
    if recorded == 0:
        say(f"logs: none of the {len(logs)} stage logs in {folder} records the list in use, "
            "only the settings were compared")
    return differences


def layout_masters(path, cells):
    if not os.path.isfile(path):
        cannot_run(f"no layout {path}")
    masters = {}

    # Structural netlist: one instance a statement, named by its cell
    if path.endswith(".v"):
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*([A-Za-z_][\w$]*)\s+\S+\s*\(", line)
                if match and match.group(1) in cells:
                    masters[match.group(1)] = masters.get(match.group(1), 0) + 1
        if not masters:
            cannot_run(f"no cell instance in {path}")
        return masters

    # DEF components
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    cannot_run(f"{path} has no complete COMPONENTS section")


def check_layouts(paths, setup_names, cells):
    failures = 0
    for path in paths:
        masters = layout_masters(path, cells)
        total = sum(count for name, count in masters.items()
                    if "_ASAP7_" in name and not name.startswith(PHYSICAL))
        barred = sorted(((count, name) for name, count in masters.items() if name in setup_names), reverse=True)
        count = sum(number for number, _ in barred)
        if not count:
            say(f"layout {path}: none of its {total} cells (fill and taps aside) is barred by TECH_DONT_USE")
            continue
        worst = ", ".join(f"{name} {number}" for number, name in barred[:4])
        say(f"layout {path}: {count} of its {total} cells (fill and taps aside) are barred by TECH_DONT_USE "
            f"({worst})")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the cell lists that the layout flow reads with the "
                                     "technology set-up's")
    parser.add_argument("settings", help="the flow's printed settings")
    parser.add_argument("--logs", help="folder of the stage logs")
    parser.add_argument("--require-hold-buffers", action="store_true",
                        help="fail when the flow's settings give no OCE_HOLD_BUFFERS")
    parser.add_argument("--layout", action="append", default=[],
                        help="a DEF or netlist whose cells are held to TECH_DONT_USE")
    parser.add_argument("--show", type=int, default=8, help="differences printed each way")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    say(f"read {args.settings}")

    # Cell names of both corners
    library_files = settings["SLOW_LIB_FILES"] + settings["FAST_LIB_FILES"]
    if not library_files:
        cannot_run("the flow's settings name no Liberty files")
    cells = liberty_cells(library_files)
    say(f"{len(cells)} cells in {len(library_files)} Liberty files")

    # Don't-use lists
    if not settings["TECH_DONT_USE"]:
        cannot_run("TECH_DONT_USE is empty, so the technology set-up was not read")
    flow_names, flow_unmatched = expand(settings["DONT_USE_CELLS"], cells)
    setup_names, setup_unmatched = expand(settings["TECH_DONT_USE"], cells)
    describe("DONT_USE_CELLS", settings["DONT_USE_CELLS"], flow_names, flow_unmatched)
    describe("TECH_DONT_USE", settings["TECH_DONT_USE"], setup_names, setup_unmatched)
    say(f"DONT_USE_CELLS as read: {' '.join(settings['DONT_USE_CELLS'][:8])}"
        f"{' ...' if len(settings['DONT_USE_CELLS']) > 8 else ''}")
    failures = compare("DONT_USE_CELLS", flow_names, setup_names, "TECH_DONT_USE", args.show)

    # Hold buffers
    if not settings["TECH_HOLD_BUFFERS"]:
        cannot_run("TECH_HOLD_BUFFERS is empty")
    setup_hold, hold_unmatched = expand(settings["TECH_HOLD_BUFFERS"], cells)
    describe("TECH_HOLD_BUFFERS", settings["TECH_HOLD_BUFFERS"], setup_hold, hold_unmatched)
    if settings["OCE_HOLD_BUFFERS"]:
        flow_hold, flow_hold_unmatched = expand(settings["OCE_HOLD_BUFFERS"], cells)
        describe("OCE_HOLD_BUFFERS", settings["OCE_HOLD_BUFFERS"], flow_hold, flow_hold_unmatched)
        failures += compare("OCE_HOLD_BUFFERS", flow_hold, setup_hold, "TECH_HOLD_BUFFERS", args.show)
    elif args.require_hold_buffers:
        say("OCE_HOLD_BUFFERS is not set in the flow's settings, and it is required")
        failures += 1
    else:
        say("OCE_HOLD_BUFFERS is not set in the flow's settings, so it was not compared")

    # Hold buffers that the flow's list bars
    barred = sorted((flow_hold if settings["OCE_HOLD_BUFFERS"] else setup_hold) & flow_names)
    if barred:
        say(f"DONT_USE_CELLS bars {len(barred)} hold buffers: {' '.join(barred)}")
        failures += 1
    else:
        say("DONT_USE_CELLS bars none of the hold buffers")

    failures += check_logs(args.logs, setup_names, cells, args.show)

    # Cells of the given layouts
    failures += check_layouts(args.layout, setup_names, cells)

    if failures:
        say(f"FAIL {failures} of the checks above failed")
        sys.exit(1)
    say("PASS the flow's lists match the technology set-up's")


if __name__ == "__main__":
    # A crash must not pass for a found difference, which the negative target requires
    try:
        main()
    except Exception as error:
        cannot_run(f"{type(error).__name__}: {error}")
