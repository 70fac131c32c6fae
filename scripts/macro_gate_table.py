#!/usr/bin/env python3
"""Macro clock gate table"""

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import shlex
import sys

# Macro clock pins with the wrapper strobe and the macro pin that it drives
PINS = [(f"u_{name}.u_mem", pin, strobe, macro_pin)
        for name in ("cmdq0", "cmdq1", "cmdq2", "cmdq3", "stage0", "stage1")
        for pin, strobe, macro_pin in (("rclk", "re", "ren_in"), ("wclk", "we", "wen_in"))] + \
       [(f"u_{name}.u_mem", "clk", "ce", "ce_in") for name in ("wdb", "rob", "keys0", "keys1")]

DUTY_LINE = re.compile(r"^MACRO_DUTY \S+\.(u_\w+)\.u_\w+_duty pin (\w+) cycles (\d+) asserted (\d+) unknown (\d+) "
                       r"rises (\d+)$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
# The placement stage margin, which the 3.1 layout must keep at placement on every path
LITTLE_SLACK_PS = 105.0


def fail(message):
    print(f"macro-gate-table: FAIL {message}")
    sys.exit(1)


def note(message):
    print(f"macro-gate-table: {message}", flush=True)


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_instances(path):
    rows = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                rows[row["instance"]] = row
    except (OSError, KeyError) as error:
        fail(f"cannot read the instance list {path}: {error}")
    return rows


def read_clock_energy(paths):
    energy = {}
    for path in paths:
        text = read_text(path)
        cell = re.search(r"^cell\((\w+)\)", text, re.MULTILINE)
        if not cell:
            fail(f"no cell in {path}")
        units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        if not units or units.group(1).lower() != "pf" or '"1V"' not in text:
            fail(f"{path} is not in pF and V, so its energies are not in pJ")
        supply = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))
        for pin, body in re.findall(r"pin\((\w+)\)\s*\{(.*?)\n    \}", text, re.DOTALL):
            if "clock : true" not in body:
                continue
            values = [float(value) for table in re.findall(r"(?:rise|fall)_power\(\w+\)\s*\{[^}]*values\s*\(\"([^\"]+)\"\)", body)
                      for value in table.split(",")]
            if len(set(values)) != 1:
                fail(f"{cell.group(1)}/{pin} in {path} has clock energies {sorted(set(values))}, not one figure")
            energy[(cell.group(1), pin)] = values[0]
    return energy, supply


def read_duty(path):
    text = read_text(path)
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the workload run in {path} did not pass")
    duty = {}
    for line in text.splitlines():
        if line.startswith("MACRO_DUTY"):
            match = DUTY_LINE.match(line.strip())
            if not match:
                fail(f"cannot parse {line.strip()[:100]} in {path}")
            wrapper, pin, cycles, asserted, unknown, rises = match.groups()
            duty[(f"{wrapper}.u_mem", pin)] = (int(cycles), int(asserted), int(unknown), int(rises))
    return duty


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY_LINE.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_slack(path):
    text = read_text(path)
    strobes = {}
    for block in re.split(r"^STROBE ", text.split("GATE_ENABLE")[0], flags=re.MULTILINE)[1:]:
        name = block.split("\n", 1)[0].strip()
        lines = block.splitlines()
        start = re.search(r"^Startpoint: (\S+)", block, re.MULTILINE)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.MULTILINE)
        setup = re.search(r"^\s*(-?[\d.]+)\s+\S+\s+library setup time", block, re.MULTILINE)
        crpr = re.search(r"^\s*(-?[\d.]+)\s+\S+\s+clock reconvergence pessimism", block, re.MULTILINE)
        edge = [number for number, line in enumerate(lines) if re.search(r"clock clk \(rise edge\)", line)]
        if not (start and slack and setup and len(edge) == 2):
            fail(f"cannot read the path to {name} in {path}")
        instance, macro_pin = name.split("/")
        clock_pin = None
        capture = lines[edge[1]:]
        period = float(capture[0].split()[1])
        for number, line in enumerate(capture):
            match = re.match(r"^\s*(-?[\d.]+)\s+([\d.]+) [\^v] (\S+)/(rclk|wclk|clk) \(", line)
            if match and match.group(3) == instance:
                leaf = re.match(r"^\s*(-?[\d.]+)\s+([\d.]+) [\^v] (\S+)/Y \((\S+)\)", capture[number - 1])
                above = re.match(r"^\s*(-?[\d.]+)\s+([\d.]+) [\^v] ", capture[number - 2])
                if not (leaf and above):
                    fail(f"cannot read the clock path of {name} in {path}")
                clock_pin = (match.group(4), float(match.group(2)) - period, leaf.group(3), leaf.group(4),
                             float(above.group(2)) - period)
                break
        if clock_pin is None:
            fail(f"no capture clock pin of {instance} in the path to {name} in {path}")
        strobes[name] = {"start": start.group(1), "slack": float(slack.group(1)), "setup": -float(setup.group(1)),
                         "crpr": float(crpr.group(1)) if crpr else 0.0, "clock": clock_pin}
    gate = re.search(r"^GATE_ENABLE .*?^\s*(-?[\d.]+)\s+\S+\s+library setup time", text, re.MULTILINE | re.DOTALL)
    if not gate:
        fail(f"no gate enable check in {path}")
    return strobes, -float(gate.group(1))


def read_cost(path):
    try:
        with open(path) as handle:
            rows = {row["enable"]: row for row in csv.DictReader(handle, delimiter="\t")}
        shut, open_ = rows["0"], rows["1"]
    except (OSError, KeyError) as error:
        fail(f"cannot read the gate cost {path}: {error}")
    return shut, open_


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--duty", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--cost", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default="")
    arguments = parser.parse_args()

    # Read the inputs
    macro_libs = sorted(glob.glob(os.path.join(os.path.dirname(arguments.instances), "macro*.lib")))
    if not macro_libs:
        fail(f"no macro Liberty beside {arguments.instances}")
    inputs = [arguments.instances, arguments.report, arguments.activity, *macro_libs, arguments.duty,
              arguments.slack, arguments.cost]
    for path in inputs:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    instances = read_instances(arguments.instances)
    report = json.loads(read_text(arguments.report))
    total_mw = report["figures"]["power_mw"] if "figures" in report else report.get("power_mw")
    if total_mw is None:
        fail(f"no power_mw in {arguments.report}")
    energy, supply = read_clock_energy(macro_libs)
    duty = read_duty(arguments.duty)
    activity = read_activity(arguments.activity)
    strobes, gate_setup = read_slack(arguments.slack)
    shut, opened = read_cost(arguments.cost)
    note(f"read {len(instances)} instances, {len(duty)} duty lines, {len(strobes)} strobe paths")

    rows = []
    for instance, pin, strobe, macro_pin in PINS:
        if instance not in instances:
            fail(f"{instance} is not in {arguments.instances}")
        cell = instances[instance]["cell"]
        internal_mw = float(instances[instance]["internal_w"]) * 1e3

        # Split the macro's internal power by each clock pin's energy and transition rate
        pins = [(clock_pin, energy[(cell, clock_pin)]) for (name, clock_pin) in energy if name == cell]
        rates = {}
        for clock_pin, _ in pins:
            key = f"{instance}.{clock_pin}"
            if key not in activity:
                fail(f"no activity of {key} in {arguments.activity}")
            rates[clock_pin] = activity[key][0]
        clock_mw = {clock_pin: pin_energy * 1e-12 * rates[clock_pin] * 1e3 for clock_pin, pin_energy in pins}
        if sum(clock_mw.values()) > internal_mw * 1.0001 or sum(clock_mw.values()) < internal_mw * 0.99:
            fail(f"{instance}: clock pins give {sum(clock_mw.values()):.4f} mW of its {internal_mw:.4f} mW internal")
        pin_mw = internal_mw * clock_mw[pin] / sum(clock_mw.values())

        # Access duty of the strobe from the workload run
        if (instance, pin) not in duty:
            fail(f"no duty of {instance}/{pin} in {arguments.duty}")
        cycles, asserted, unknown, rises = duty[(instance, pin)]
        fraction = (asserted + unknown) / cycles
        netlist_duty = activity.get(f"{instance}.{macro_pin}", (0.0, float("nan")))[1]
        saving_mw = pin_mw * (1.0 - fraction)

        # Cost of the gate, with the clock tree's extra load from the gate's clock pin over the leaf buffer's input
        gate_w = float(shut["gate_total_w"]) + fraction * (float(opened["gate_total_w"]) - float(shut["gate_total_w"]))
        tree_w = (float(shut["gate_clock_pin_ff"]) - float(shut["leaf_input_pin_ff"])) * 1e-15 * supply ** 2 * \
            rates[pin] / 2.0
        cost_mw = (gate_w + tree_w) * 1e3
        gated = saving_mw > cost_mw
        reason = "saving above cost" if gated else f"saving {saving_mw:.4f} mW below cost {cost_mw:.4f} mW"

        # The leaf buffer that drives the pin is gated with it
        path = strobes.get(f"{instance}/{macro_pin}")
        if path is None:
            fail(f"no path to {instance}/{macro_pin} in {arguments.slack}")
        _, clock_ps, leaf, leaf_cell, above_ps = path["clock"]
        if leaf not in instances:
            fail(f"leaf buffer {leaf} is not in {arguments.instances}")
        leaf_mw = (float(instances[leaf]["internal_w"]) + float(instances[leaf]["switching_w"])) * 1e3
        leaf_saving_mw = leaf_mw * (1.0 - fraction) if gated else 0.0

        # Estimate the slack at the gate, which is clocked one stage above the macro pin
        stage_ps = clock_ps - above_ps
        gate_slack = path["slack"] - stage_ps - (gate_setup - path["setup"])
        rows.append({
            "instance": instance, "pin": pin, "strobe": strobe, "cell": cell,
            "internal_mw": internal_mw, "pin_mw": pin_mw, "cycles": cycles, "asserted": asserted, "unknown": unknown,
            "rises": rises, "duty": fraction, "netlist_duty": netlist_duty, "saving_mw": saving_mw,
            "cost_mw": cost_mw, "decision": "gate" if gated else "ungated", "reason": reason,
            "leaf": leaf, "leaf_cell": leaf_cell, "leaf_mw": leaf_mw, "leaf_saving_mw": leaf_saving_mw,
            "slack_ps": path["slack"], "start": path["start"], "clock_ps": clock_ps, "stage_ps": stage_ps,
            "macro_setup_ps": path["setup"], "gate_setup_ps": gate_setup, "crpr_ps": path["crpr"],
            "gate_slack_ps": gate_slack,
            "slack_note": "little slack" if gate_slack < LITTLE_SLACK_PS else "",
        })
        note(f"{instance}/{pin}: {pin_mw:.4f} mW, duty {fraction:.4f}, saving {saving_mw:.4f} mW, "
             f"{macro_pin} slack {path['slack']:.1f} ps, at the gate about {gate_slack:.1f} ps")

    # Sum the prediction
    saving = sum(row["saving_mw"] for row in rows if row["decision"] == "gate")
    cost = sum(row["cost_mw"] for row in rows if row["decision"] == "gate")
    leaf_saving = sum(row["leaf_saving_mw"] for row in rows)
    predicted = total_mw - saving + cost
    gated = sum(1 for row in rows if row["decision"] == "gate")

    # Write the table
    columns = ["instance", "pin", "strobe", "cell", "internal_mw", "pin_mw", "cycles", "asserted", "unknown", "rises",
               "duty", "netlist_duty", "saving_mw", "cost_mw", "decision", "reason", "leaf", "leaf_mw",
               "leaf_saving_mw", "slack_ps", "start", "clock_ps", "stage_ps", "macro_setup_ps", "gate_setup_ps",
               "crpr_ps", "gate_slack_ps", "slack_note"]
    formats = {"internal_mw": "{:.4f}", "pin_mw": "{:.4f}", "duty": "{:.4f}", "netlist_duty": "{:.4f}",
               "saving_mw": "{:.4f}", "cost_mw": "{:.5f}", "leaf_mw": "{:.4f}", "leaf_saving_mw": "{:.4f}",
               "slack_ps": "{:.1f}", "clock_ps": "{:.1f}", "stage_ps": "{:.1f}", "macro_setup_ps": "{:.1f}",
               "gate_setup_ps": "{:.1f}", "crpr_ps": "{:.1f}", "gate_slack_ps": "{:.1f}"}
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/macro_gate_table.py, do not edit\n")
        if arguments.command:
            handle.write(f"# command: {arguments.command}\n")
        for path in inputs:
            shown = os.path.relpath(path)
            handle.write(f"# input {digest(path)}  {os.path.abspath(path) if shown.startswith('..') else shown}\n")
        handle.write(f"# 3.0.1 power {total_mw:.4f} mW, {gated} of {len(rows)} pins gated, saving {saving:.4f} mW, "
                     f"gates {cost:.4f} mW, predicted 3.1 power {predicted:.4f} mW\n")
        handle.write(f"# leaf buffers behind the gates save a further {leaf_saving:.4f} mW, so "
                     f"{predicted - leaf_saving:.4f} mW with them\n")
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(formats.get(column, "{}").format(row[column]) for column in columns) + "\n")
    note(f"3.0.1 {total_mw:.4f} mW, saving {saving:.4f} mW, gates {cost:.4f} mW, predicted 3.1 {predicted:.4f} mW "
         f"({predicted - leaf_saving:.4f} mW with the leaf buffers)")
    print(f"macro-gate-table: PASS wrote {arguments.out}, {gated} of {len(rows)} pins gated")


if __name__ == "__main__":
    main()
