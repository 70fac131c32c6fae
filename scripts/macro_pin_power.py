#!/usr/bin/env python3
"""Macro clock pin power of sign-off runs"""

# Each macro clock pin draws its Liberty energy at every edge that reaches it. The pin's edge rate is the rate of
# the leaf buffer that drives it, read from the activity that the sign-off annotated, so a pin behind a shut gate
# draws nothing. The clock pins of a macro must account for its internal power in the instance list, up to what
# its signal pins draw at their own small energy.

import argparse
import csv
import os
import re
import sys

PINS = [(f"u_{macro}.u_mem", pin) for macro in ("cmdq0", "cmdq1", "cmdq2", "cmdq3", "stage0", "stage1")
        for pin in ("rclk", "wclk")] + [(f"u_{macro}.u_mem", "clk") for macro in ("wdb", "rob", "keys0", "keys1")]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
SIGNAL_PINS_MW = 0.01


def fail(message):
    print(f"macro-pin-power: FAIL {message}")
    sys.exit(1)


def read_energy(folder):
    energy = {}
    libraries = sorted(name for name in os.listdir(os.path.join(folder, "power")) if re.match(r"macro\d+\.lib$", name))
    if not libraries:
        fail(f"no macro Liberty in {folder}/power")
    for name in libraries:
        text = open(os.path.join(folder, "power", name)).read()
        cell = re.search(r"^cell\((\w+)\)", text, re.MULTILINE).group(1)
        for pin, body in re.findall(r"pin\((\w+)\)\s*\{(.*?)\n    \}", text, re.DOTALL):
            if "clock : true" not in body:
                continue
            values = {float(value) for table in re.findall(r"(?:rise|fall)_power\(\w+\)\s*\{[^}]*values\s*\(\"([^\"]+)\"\)", body)
                      for value in table.split(",")}
            if len(values) != 1:
                fail(f"{cell}/{pin} has clock energies {sorted(values)}, not one figure")
            energy[(cell, pin)] = values.pop()
    return energy


def read_pins(folder):
    cells = {}
    internal = {}
    with open(os.path.join(folder, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["instance"] in {instance for instance, _ in PINS}:
                cells[row["instance"]] = row["cell"]
                internal[row["instance"]] = float(row["internal_w"]) * 1e3
    rates = {}
    pattern = re.compile(r"^(u_\w+\.u_mem)_(rclk|wclk|clk)_clock\d*\.Y$")
    with open(os.path.join(folder, "activity", "activity.tcl")) as handle:
        for line in handle:
            match = ACTIVITY_LINE.match(line.strip())
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            pin = pattern.match(name)
            if pin:
                key = (pin.group(1), pin.group(2))
                if key in rates:
                    fail(f"two leaf buffers drive {key[0]}/{key[1]} in {folder}")
                rates[key] = float(match.group(2))
    return cells, internal, rates


def pin_power(folder):
    energy = read_energy(folder)
    cells, internal, rates = read_pins(folder)
    power = {}
    for instance, pin in PINS:
        if instance not in cells:
            fail(f"no {instance} in {folder}/power/instances.tsv")
        if (instance, pin) not in rates:
            fail(f"no leaf buffer activity of {instance}/{pin} in {folder}/activity/activity.tcl")
        power[(instance, pin)] = (rates[(instance, pin)], energy[(cells[instance], pin)] * 1e-12 * rates[(instance, pin)] * 1e3)
    for instance in {instance for instance, _ in PINS}:
        pins = sum(mw for (name, _), (_, mw) in power.items() if name == instance)
        rest = internal[instance] - pins
        if not -1e-4 <= rest <= SIGNAL_PINS_MW:
            fail(f"{instance}'s clock pins give {pins:.4f} mW against {internal[instance]:.4f} mW of internal power in {folder}")
    print(f"macro-pin-power: {folder}: 16 pins, {sum(mw for _, mw in power.values()):.3f} mW on the clock pins")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off output folders, each with power and activity")
    parser.add_argument("--names", nargs="+", help="a column name for each folder")
    args = parser.parse_args()
    names = args.names or [os.path.basename(os.path.normpath(folder)) for folder in args.folders]
    if len(names) != len(args.folders):
        fail("give one name for each folder")
    tables = [pin_power(folder) for folder in args.folders]
    header = ", ".join(f'"{name} edges (M/s)", "{name} (mW)"' for name in names)
    print()
    print(".. csv-table::")
    print(f'   :header: "Pin", {header}')
    print()
    for instance, pin in PINS:
        cells = ", ".join(f'"{table[(instance, pin)][0] / 1e6:,.1f}", "{table[(instance, pin)][1]:.3f}"' for table in tables)
        print(f'   "{instance.removesuffix(".u_mem")}/{pin}", {cells}')
    totals = ", ".join(f'"", "{sum(mw for _, mw in table.values()):.3f}"' for table in tables)
    print(f'   "All 16 pins", {totals}')
    print()
    print("macro-pin-power: PASS")


if __name__ == "__main__":
    main()
