#!/usr/bin/env python3
"""Sign-off power breakdown"""

# Cells are classed by their Liberty: macros have a memory group, flip-flops an ff or latch group and clock gates
# the integrated clock gating attribute. A logic cell is a clock-tree buffer when its name starts with clkbuf or
# clkload, or when the sign-off clock report lists its output as carrying a clock. Cells that no Liberty
# describes are fill, decap and tap cells, and must draw no power.
#
# The synthesized netlist is flat, so most logic cells carry no unit name. Each such cell is given to the units
# whose registers and macros it feeds, through logic only, and its power is split equally among them.

import argparse
import json
import os
import re
import statistics
import sys
import tomllib
from collections import defaultdict

import cell_netlist

QUIET_TOGGLES = 0.001


def fail(message):
    print(f"power-breakdown: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line[:80]}")
        instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        fail(f"{path} lists no instances")
    return instances


def macro_budget(name, config_path):
    if config_path is None:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        config_path = os.path.join(root, "signoff", f"{name}.toml")
    try:
        config = tomllib.load(open(config_path, "rb"))
        if "include" in config:
            included = tomllib.load(open(os.path.join(os.path.dirname(os.path.dirname(config_path)),
                                                      config["include"]), "rb"))
            included.update({key: value for key, value in config.items() if key != "include"})
            config = included
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the configuration {config_path}: {error}")
    budget = config.get("power", {}).get("macro_mw")
    if not budget:
        fail(f"{config_path} gives no [power] macro_mw table")
    return budget


def read_run(folder, config_path):
    print(f"power-breakdown: reading {folder}")
    report_path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(report_path))
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {report_path}: {error}")
    figures = report.get("figures", {})
    groups = {}
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "period_clk_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path} has no figure {key}")
        groups[key] = figures[key]

    # Liberty files of the power run
    script = read_text(os.path.join(folder, "power", "power.tcl"))
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", script)
    if not match:
        fail("power/power.tcl names no Liberty files")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    for path in libraries:
        if not os.path.exists(path):
            fail(f"Liberty file {path} of the power run is missing")
    liberty = cell_netlist.Liberty(libraries)

    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    clock_log = read_text(os.path.join(folder, "power", "clocks.log"))
    clock_drivers = set(re.findall(r"^GROUP clock (\S+)$", clock_log, re.M))
    if not clock_drivers:
        fail("power/clocks.log lists no clock drivers")
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))

    # Classes
    classes = {}
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = liberty.kind.get(cell)
        if kind is None:
            if total != 0.0:
                fail(f"{name} ({cell}) has no Liberty but draws {total} W")
            classes[name] = "fill, decap and tap"
        elif kind == "macro":
            classes[name] = "macros"
        elif kind in ("flip-flop", "latch"):
            classes[name] = "flip-flops"
        elif kind == "clock gate":
            classes[name] = "clock gates"
        elif name.startswith(("clkbuf", "clkload")) or name in clock_drivers:
            classes[name] = "clock-tree buffers"
        else:
            classes[name] = "other combinational"
    cell_total = sum(row[4] for row in instances.values()) * 1e3
    parts = (groups["internal_power_mw"] + groups["switching_power_mw"] + groups["leakage_power_mw"])
    if abs(parts - cell_total) > 0.01:
        fail(f"internal, switching and leakage add to {parts:.3f} mW, the instances to {cell_total:.3f} mW")

    # Assumed macro power from the configuration
    budget = macro_budget(report.get("name", ""), config_path)
    assumed = {}
    for name, cell_class in classes.items():
        if cell_class == "macros":
            cell = instances[name][0]
            if cell not in budget:
                fail(f"the configuration gives no macro_mw for {cell}")
            assumed[name] = budget[cell]
    assumed_total = sum(assumed.values())
    if abs(cell_total + assumed_total - groups["power_mw"]) > 0.01:
        fail(f"instances {cell_total:.3f} mW and assumed macro power {assumed_total:.3f} mW do not add to "
             f"power_mw {groups['power_mw']:.3f}")
    print(f"power-breakdown: {len(instances)} instances draw {cell_total:.2f} mW, the macros' assumed power is "
          f"{assumed_total:.2f} mW, together {cell_total + assumed_total:.2f} mW against power_mw "
          f"{groups['power_mw']:.2f}")

    # Units, with unnamed logic given to the units it feeds
    netlist_path = os.path.join(folder, "layout", "final.v")
    try:
        netlist = cell_netlist.Netlist(netlist_path)
    except (OSError, cell_netlist.NetlistError) as error:
        fail(f"cannot read the netlist: {error}")
    missing = [name for name in netlist.instances if name not in instances]
    if missing:
        fail(f"{len(missing)} netlist instances have no power, the first {missing[0]}")
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin in liberty.output_pins(cell):
            for net in pins.get(pin, []):
                drivers[netlist.net(net)] = name
    feeds = defaultdict(set)
    named = defaultdict(list)
    for name in netlist.instances:
        if "." in name:
            named[name.split(".", 1)[0]].append(name)
    for unit, members in named.items():
        stack = []
        for name in members:
            cell, pins = netlist.instances[name]
            for pin, nets in pins.items():
                if liberty.pins.get(cell, {}).get(pin) == "input" and pin not in liberty.clock_pins.get(cell, ()):
                    stack.extend(nets)
        seen = set()
        while stack:
            net = netlist.net(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or "." in driver or classes[driver] != "other combinational":
                continue
            if unit in feeds[driver]:
                continue
            feeds[driver].add(unit)
            cell, pins = netlist.instances[driver]
            for pin, nets in pins.items():
                if liberty.pins.get(cell, {}).get(pin) == "input":
                    stack.extend(nets)

    units = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in instances.items():
        cell_class = classes[name]
        milliwatts = total * 1e3
        if cell_class == "clock-tree buffers":
            units["(clock tree)"]["combinational"] += milliwatts
        elif "." in name:
            unit = name.split(".", 1)[0]
            column = {"flip-flops": "flip-flops", "macros": "macros"}.get(cell_class, "combinational")
            units[unit][column] += milliwatts
            if cell_class == "flip-flops":
                units[unit]["count"] += 1
            if name in assumed:
                units[unit]["assumed"] += assumed[name]
        elif cell_class == "fill, decap and tap":
            continue
        elif cell_class == "other combinational" and feeds.get(name):
            for unit in feeds[name]:
                units[unit]["combinational"] += milliwatts / len(feeds[name])
        else:
            units["(top level)"][{"flip-flops": "flip-flops"}.get(cell_class, "combinational")] += \
                milliwatts
            if cell_class == "flip-flops":
                units["(top level)"]["count"] += 1
    unit_total = sum(values["flip-flops"] + values["combinational"] + values["macros"] + values["assumed"]
                     for values in units.values())
    if abs(unit_total - groups["power_mw"]) > 0.01:
        fail(f"the units add to {unit_total:.3f} mW, not {groups['power_mw']:.3f}")

    # Clock-only power of a flip-flop. A cell type's figure is the median over its flip-flops on the full clock
    # whose other pins toggle in at most one cycle in a thousand.
    period = groups["period_clk_ns"] * 1e-9
    clock_rate = 2.0 / period
    samples = defaultdict(list)
    every = defaultdict(list)
    clock_ratio = {}
    for name, cell_class in classes.items():
        if cell_class != "flip-flops":
            continue
        cell = instances[name][0]
        clock_pins = liberty.clock_pins.get(cell, set())
        if len(clock_pins) != 1:
            fail(f"{cell} has {len(clock_pins)} clock pins")
        clock_pin = next(iter(clock_pins))
        clock = activity.get(f"{name}.{clock_pin}")
        if clock is None:
            fail(f"no activity for {name}.{clock_pin}")
        clock_ratio[name] = clock[0] / clock_rate
        every[cell].append(name)
        if abs(clock_ratio[name] - 1.0) > 0.01:
            continue
        others = [pin for pin in liberty.pins[cell] if pin != clock_pin and liberty.pins[cell][pin] != "internal"]
        toggles = [activity.get(f"{name}.{pin}", (0.0, 0.0))[0] * period for pin in others]
        if max(toggles) <= QUIET_TOGGLES:
            samples[cell].append(instances[name][1])
    everything = [value for values in samples.values() for value in values]
    if not everything:
        fail("no flip-flop on the full clock is quiet, so the clock-only power cannot be read")
    floors = {}
    for cell in every:
        if len(samples[cell]) >= 5:
            floors[cell] = (statistics.median(samples[cell]), len(samples[cell]), "its quiet flip-flops")
        else:
            floors[cell] = (statistics.median(everything), len(samples[cell]), "all quiet flip-flops")
    for name, ratio in clock_ratio.items():
        unit = name.split(".", 1)[0] if "." in name else "(top level)"
        units[unit]["clock pins"] += floors[instances[name][0]][0] * ratio * 1e3

    class_rows = defaultdict(lambda: [0, 0.0])
    for name, cell_class in classes.items():
        class_rows[cell_class][0] += 1
        class_rows[cell_class][1] += instances[name][4] * 1e3
    class_rows["macros, assumed"] = [len(assumed), assumed_total]
    return {"groups": groups, "classes": class_rows, "units": units, "floors": floors, "cell_total": cell_total,
            "assumed": assumed_total, "count": {cell: len(values) for cell, values in every.items()}}


def table(title, header, rows):
    print()
    print(title)
    print("~" * len(title))
    print()
    print(".. csv-table::")
    print("   :header: " + ", ".join(f'"{value}"' for value in header))
    print()
    for row in rows:
        print("   " + ", ".join(f'"{value}"' for value in row))


def number(value, digits=2):
    return f"{value:,.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off output folder")
    parser.add_argument("folder")
    parser.add_argument("other", nargs="?", help="a second sign-off output folder to compare with")
    parser.add_argument("--config", help="sign-off configuration of the first folder, for the macros' power")
    parser.add_argument("--other-config", help="sign-off configuration of the second folder")
    parser.add_argument("--units", type=int, default=40, help="units to list, the rest are summed")
    args = parser.parse_args()

    runs = [read_run(args.folder, args.config)]
    if args.other:
        runs.append(read_run(args.other, args.other_config))
    names = ["Power (mW)"] if len(runs) == 1 else ["First (mW)", "Second (mW)", "Change (mW)"]

    def values(items):
        shown = [number(item) for item in items]
        if len(items) == 2:
            shown.append(f"{items[1] - items[0]:+,.2f}")
        return shown

    # Report groups
    labels = [("power_mw", "Total"), ("internal_power_mw", "Internal"), ("switching_power_mw", "Switching"),
              ("leakage_power_mw", "Leakage"), ("clock_power_mw", "Clock"), ("sequential_power_mw", "Sequential"),
              ("combinational_power_mw", "Combinational"), ("macro_power_mw", "Macro")]
    table("Report groups", ["Group"] + names,
          [[label] + values([run["groups"][key] for run in runs]) for key, label in labels])

    # Cell classes
    order = ["flip-flops", "clock gates", "clock-tree buffers", "other combinational", "fill, decap and tap",
             "macros", "macros, assumed"]
    rows = []
    for cell_class in order:
        counts = [run["classes"][cell_class][0] for run in runs]
        rows.append([cell_class.capitalize()] + [f"{count:,}" for count in counts] +
                    values([run["classes"][cell_class][1] for run in runs]))
    rows.append(["Total"] + [f"{sum(run['classes'][name][0] for name in order):,}" for run in runs] +
                values([run["cell_total"] + run["assumed"] for run in runs]))
    counts = ["Cells"] if len(runs) == 1 else ["Cells, first", "Cells, second"]
    table("Cell classes", ["Class"] + counts + names, rows)

    # Units
    first = runs[0]["units"]
    ranked = sorted(first, key=lambda unit: -sum(first[unit][key] for key in
                                                 ("flip-flops", "combinational", "macros", "assumed")))
    for run in runs[1:]:
        ranked += [unit for unit in run["units"] if unit not in ranked]
    shown = ranked[:args.units]
    for run in runs:
        rest = defaultdict(float)
        for unit in ranked[args.units:]:
            for key, value in run["units"].get(unit, {}).items():
                rest[key] += value
        run["units"]["(other units)"] = rest
    rows = []
    for unit in shown + ["(other units)"]:
        if not any(any(run["units"].get(unit, {}).values()) for run in runs):
            continue
        entries = [run["units"].get(unit, defaultdict(float)) for run in runs]
        wholes = [entry["flip-flops"] + entry["combinational"] + entry["macros"] + entry["assumed"]
                  for entry in entries]
        if len(runs) == 1:
            entry = entries[0]
            rows.append([unit, f"{int(entry['count']):,}", number(entry["flip-flops"]), number(entry["combinational"]),
                         number(entry["macros"] + entry["assumed"]), number(wholes[0]),
                         f"{100.0 * wholes[0] / runs[0]['groups']['power_mw']:.1f}"])
        else:
            rows.append([unit] + [f"{int(entry['count']):,}" for entry in entries] +
                        [number(entry["flip-flops"]) for entry in entries] + values(wholes))
    if len(runs) == 1:
        header = ["Unit", "Flip-flops", "Flip-flop mW", "Combinational mW", "Macro mW", "Total mW", "Share %"]
    else:
        header = ["Unit", "Flip-flops, first", "Flip-flops, second", "Flip-flop mW, first",
                  "Flip-flop mW, second", "Total mW, first", "Total mW, second", "Change mW"]
    table("Units", header, rows)

    # Clock-pin share of the flip-flop power
    rows = []
    for unit in shown + ["(other units)"]:
        if not any(run["units"].get(unit, {}).get("count") for run in runs):
            continue
        row = [unit]
        for run in runs:
            entry = run["units"].get(unit, defaultdict(float))
            if entry["count"] == 0:
                row += ["0", "0.00", "0.00", "-"]
                continue
            row += [f"{int(entry['count']):,}", number(entry["flip-flops"]), number(entry["clock pins"]),
                    f"{100.0 * entry['clock pins'] / entry['flip-flops']:.0f}"]
        rows.append(row)
    header = ["Unit"]
    for index in range(len(runs)):
        suffix = "" if len(runs) == 1 else (" 1" if index == 0 else " 2")
        header += [f"Flip-flops{suffix}", f"Flip-flop mW{suffix}", f"Clock-pin estimate mW{suffix}",
                   f"Clock-pin share %{suffix}"]
    table("Clock-pin power of the flip-flops", header, rows)

    for index, run in enumerate(runs):
        period = run["groups"]["period_clk_ns"]
        rows = []
        for cell, (floor, quiet, source) in sorted(run["floors"].items(), key=lambda item: -run["count"][item[0]]):
            rows.append([cell, f"{run['count'][cell]:,}", f"{quiet:,}", f"{floor * 1e6:.3f}",
                         f"{floor * period * 1e-9 * 1e15:.2f}", source])
        title = "Clock-only power per flip-flop" + ("" if len(runs) == 1 else (", first" if index == 0 else
                                                                                ", second"))
        table(title, ["Cell", "Flip-flops", "Quiet", "Power (µW)", "Energy a cycle (fJ)", "From"], rows)
    print()
    print("power-breakdown: PASS")


if __name__ == "__main__":
    main()
