#!/usr/bin/env python3
"""Hold buffer and scan hop tables"""

import argparse
import collections
import fnmatch
import re
import statistics
import sys

CLASSES = [
    ("scan_same_leaf", "scan input, launching flip-flop on the same leaf"),
    ("scan_gated_gated", "scan input across leaves, gated to gated"),
    ("scan_gated_ungated", "scan input across leaves, gated to ungated"),
    ("scan_ungated_gated", "scan input across leaves, ungated to gated"),
    ("scan_ungated_ungated", "scan input across leaves, ungated to ungated"),
    ("scan_from_port", "scan input of a chain's first flip-flop, from its scan-in port"),
    ("data", "data input (D, SE, reset and set pins)"),
    ("macro", "SRAM macro input"),
    ("clock_gate_enable", "clock gate enable (ICG ENA or SE)"),
    ("output_port", "output port"),
    ("other", "input of a logic gate"),
]

# A buffer that serves several classes counts under the first of these
# A logic gate input ranks last, because the path through the gate is longer than the scan or data hop beside it.
PRECEDENCE = ["macro", "clock_gate_enable", "output_port", "data", "scan_gated_ungated", "scan_ungated_gated",
              "scan_gated_gated", "scan_ungated_ungated", "scan_from_port", "scan_same_leaf", "other"]

STAGES = [("cts", "clock tree"), ("grt", "global route")]

HOP_BINS_PS = 5


def fail(message):
    print(f"hold_buffer_table: FAIL {message}")
    sys.exit(1)


def read_lef(paths):
    """Return the size and the pin directions of every cell of the LEF files."""
    sizes = {}
    outputs = collections.defaultdict(set)
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        fail("the LEF files hold no cells")
    return sizes, outputs, blocks


def read_components(path):
    """Return the master of every instance of a DEF."""
    masters = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    masters[words[1]] = words[2]
    if not masters:
        fail(f"{path} holds no components")
    return masters


def read_port_directions(path):
    """Return the direction of every port of a DEF."""
    directions = {}
    inside = False
    port = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 2 and words[0] == "-":
                    port = words[1]
                match = re.search(r"\+ DIRECTION (\w+)", line)
                if match and port is not None:
                    directions[port] = match.group(1)
    if not directions:
        fail(f"{path} holds no ports")
    return directions


class Layout:
    """The instances and signal nets of a DEF, with the walks that the tables need."""

    def __init__(self, path, outputs, blocks):
        self.path = path
        self.outputs = outputs
        self.blocks = blocks
        self.masters = read_components(path)
        self.port_directions = read_port_directions(path)
        self.pin_net = {}
        self.net_driver = {}
        self.net_loads = collections.defaultdict(list)
        self.read_nets(path)
        self.leaf_gated = {}
        self.other_cells = collections.Counter()
        self.data_pins = collections.Counter()

    def read_nets(self, path):
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        section = False
        net = None
        with open(path) as layout:
            for line in layout:
                if line.startswith("NETS"):
                    section = True
                    continue
                if not section:
                    continue
                if line.startswith("END NETS"):
                    break
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    stripped = stripped[2 + len(net) + 1:]
                if net is None:
                    continue
                cut = len(stripped)
                for mark in ("+", ";"):
                    position = stripped.find(mark)
                    if position >= 0:
                        cut = min(cut, position)
                for instance, pin in connection.findall(stripped[:cut]):
                    self.connect(net, instance, pin)
                if cut < len(stripped):
                    net = None
        if not self.net_loads and not self.net_driver:
            fail(f"{path} holds no nets")

    def connect(self, net, instance, pin):
        self.pin_net[(instance, pin)] = net
        if instance == "PIN":
            direction = self.port_directions.get(pin)
            if direction is None:
                fail(f"{self.path}: net {net} names the unknown port {pin}")
            if direction == "OUTPUT":
                self.net_loads[net].append((instance, pin))
            else:
                self.net_driver[net] = (instance, pin)
            return
        master = self.masters.get(instance)
        if master is None:
            fail(f"{self.path}: net {net} names the unknown instance {instance}")
        if pin in self.outputs.get(master, ()):
            self.net_driver[net] = (instance, pin)
        else:
            self.net_loads[net].append((instance, pin))

    def master(self, instance):
        return self.masters[instance]

    def is_buffer(self, instance):
        return instance != "PIN" and re.match(r"(BUF|HB)", self.masters[instance]) is not None

    def is_register(self, instance):
        return instance != "PIN" and re.match(r"(DFF|SDF|ASYNC_DFF)", self.masters[instance]) is not None

    def output_net(self, instance):
        for pin in self.outputs.get(self.masters[instance], ()):
            net = self.pin_net.get((instance, pin))
            if net is not None:
                return net
        return None

    def launcher(self, net):
        """Walk back through buffers and inverters to the flip-flop or port that launches a net."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.net_driver.get(net)
            if driver is None:
                return ("none", None)
            instance, pin = driver
            if instance == "PIN":
                return ("port", pin)
            if self.is_register(instance) and pin in ("Q", "QN"):
                return ("register", instance)
            if self.is_buffer(instance) or self.masters[instance].startswith("INV"):
                net = self.pin_net.get((instance, "A"))
                continue
            return ("logic", instance)
        return ("none", None)

    def leaf(self, register):
        net = self.pin_net.get((register, "CLK"))
        driver = self.net_driver.get(net) if net else None
        if driver is None or driver[0] == "PIN":
            fail(f"{self.path}: the clock pin of {register} has no leaf")
        return driver[0]

    def gated(self, leaf):
        """Tell whether the walk from the clock root down to a leaf passes a clock gate."""
        if leaf in self.leaf_gated:
            return self.leaf_gated[leaf]
        path = []
        instance = leaf
        gated = False
        while True:
            if instance in self.leaf_gated:
                gated = self.leaf_gated[instance]
                break
            path.append(instance)
            master = self.masters[instance]
            if master.startswith("ICG"):
                gated = True
                break
            if not re.match(r"(BUF|HB|INV|CKINV)", master):
                fail(f"{self.path}: the clock walk above {leaf} meets {instance} ({master})")
            net = self.pin_net.get((instance, "A"))
            driver = self.net_driver.get(net) if net else None
            if driver is None:
                fail(f"{self.path}: the clock walk above {leaf} stops at {instance}")
            if driver[0] == "PIN":
                break
            instance = driver[0]
        for visited in path:
            self.leaf_gated[visited] = gated
        return gated

    def scan_class(self, register):
        """Class of the hop into a flip-flop's scan input."""
        kind, source = self.launcher(self.pin_net.get((register, "SI")))
        if kind == "port":
            return "scan_from_port", None
        if kind != "register":
            return None, f"the scan input of {register} is launched by {kind} {source}"
        launch_leaf = self.leaf(source)
        capture_leaf = self.leaf(register)
        if launch_leaf == capture_leaf:
            return "scan_same_leaf", source
        launch = "gated" if self.gated(launch_leaf) else "ungated"
        capture = "gated" if self.gated(capture_leaf) else "ungated"
        return f"scan_{launch}_{capture}", source

    def endpoint_class(self, instance, pin):
        if instance == "PIN":
            return "output_port", None
        master = self.masters[instance]
        if self.is_register(instance):
            if pin == "SI":
                return self.scan_class(instance)
            if pin in ("CLK",):
                return None, f"reaches the clock pin of {instance}"
            self.data_pins[pin] += 1
            return "data", None
        if master in self.blocks:
            return "macro", None
        if master.startswith("ICG"):
            if pin in ("ENA", "SE"):
                return "clock_gate_enable", None
            return None, f"reaches {instance}/{pin}"
        self.other_cells[re.sub(r"x[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$", "", master)] += 1
        return "other", None

    def buffer_classes(self, buffer):
        """Classes of every endpoint that a buffer's output reaches through further buffers and inverters."""
        classes = set()
        queue = [buffer]
        seen = set()
        while queue:
            instance = queue.pop()
            if instance in seen:
                continue
            seen.add(instance)
            net = self.output_net(instance)
            if net is None:
                return None, f"{instance} drives no net"
            loads = self.net_loads.get(net, [])
            if not loads:
                return None, f"net {net} of {instance} has no load"
            for load, pin in loads:
                if load != "PIN" and (self.is_buffer(load) or self.masters[load].startswith("INV")):
                    queue.append(load)
                    continue
                name, problem = self.endpoint_class(load, pin)
                if name is None:
                    return None, problem
                classes.add(name)
        return classes, None


def write_table(path, header, rows):
    with open(path, "w") as table:
        table.write("# Generated by scripts/hold_buffer_table.py; do not edit\n")
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(str(value) for value in row) + "\n")
    print(f"hold_buffer_table: wrote {path}")


def buffers(arguments):
    sizes, outputs, blocks = read_lef(arguments.lef)
    print(f"hold_buffer_table: reading {arguments.final}")
    final = Layout(arguments.final, outputs, blocks)
    stage_masters = {}
    for stage, path in (("cts", arguments.cts), ("grt", arguments.grt)):
        print(f"hold_buffer_table: reading the instances of {path}")
        stage_masters[stage] = {name: master for name, master in read_components(path).items()
                                if name.startswith("hold")}

    # Check that every hold instance is a buffer
    holds = sorted(name for name in final.masters if name.startswith("hold"))
    if not holds:
        fail(f"{arguments.final} holds no instance named hold*")
    for name in holds:
        if not final.is_buffer(name):
            fail(f"{name} is named hold but is a {final.master(name)}")

    # Class each buffer
    rows = []
    unclassed = []
    mixed = 0
    for name in holds:
        if name in stage_masters["cts"]:
            stage = "cts"
        elif name in stage_masters["grt"]:
            stage = "grt"
        else:
            unclassed.append(f"{name} is in neither the clock tree nor the global route database")
            continue
        classes, problem = final.buffer_classes(name)
        if classes is None:
            unclassed.append(f"{name}: {problem}")
            continue
        if len(classes) > 1:
            mixed += 1
        chosen = next(label for label in PRECEDENCE if label in classes)
        inserted = stage_masters[stage][name]
        rows.append((name, stage, inserted, final.master(name), chosen, "+".join(sorted(classes))))
    if unclassed:
        for problem in unclassed[:20]:
            print(f"hold_buffer_table: cannot class {problem}")
        fail(f"{len(unclassed)} of {len(holds)} hold buffers cannot be classed")

    # Count and area by class and stage
    count = collections.Counter()
    area = collections.defaultdict(float)
    for name, stage, inserted, master, chosen, _ in rows:
        for key in ((chosen, stage), (chosen, "all"), ("total", stage), ("total", "all")):
            count[key] += 1
            area[key] += sizes[master]
    table = []
    for label, description in CLASSES + [("total", "every hold buffer")]:
        row = [label, description]
        for stage in ("cts", "grt", "all"):
            row += [count[(label, stage)], f"{area[(label, stage)]:.2f}"]
        table.append(row)
    table.append(["mixed", "serving more than one class, counted above by precedence", "", "", "", "",
                  mixed, ""])
    write_table(f"{arguments.out}/buffers_by_class.tsv",
                ["class", "endpoints", "cts_count", "cts_area_um2", "grt_count", "grt_area_um2",
                 "count", "area_um2"], table)

    # Count and area by cell and stage
    cells = collections.Counter()
    for name, stage, inserted, master, chosen, _ in rows:
        cells[(master, stage)] += 1
    table = []
    for master in sorted({master for master, _ in cells}):
        counts = [cells[(master, stage)] for stage in ("cts", "grt")]
        table.append([master, f"{sizes[master]:.4f}", counts[0], counts[1], sum(counts),
                      f"{sum(counts) * sizes[master]:.2f}"])
    write_table(f"{arguments.out}/buffers_by_cell.tsv",
                ["cell", "cell_area_um2", "cts_count", "grt_count", "count", "area_um2"], table)

    # Resized buffers and buffers that later stages took out
    resized = collections.Counter((stage, inserted, master) for _, stage, inserted, master, _, _ in rows
                                  if inserted != master)
    removed = collections.Counter()
    for stage, later in (("cts", "grt"), ("grt", None)):
        for name in stage_masters[stage]:
            if name not in final.masters:
                removed[stage] += 1
    table = [[stage, inserted, master, number] for (stage, inserted, master), number in sorted(resized.items())]
    table += [[stage, "removed", "", removed[stage]] for stage in ("cts", "grt")]
    write_table(f"{arguments.out}/buffers_resized.tsv", ["stage", "inserted_as", "final_cell", "count"], table)

    # Register pins of the data class and logic gates of the last class
    table = [[pin, number] for pin, number in final.data_pins.most_common()]
    write_table(f"{arguments.out}/buffers_data_pins.tsv", ["register_pin", "inputs_reached"], table)
    table = [[cell, number] for cell, number in final.other_cells.most_common()]
    write_table(f"{arguments.out}/buffers_other.tsv", ["logic_gate", "inputs_reached"], table)

    # Buffers that serve more than one class
    mixes = collections.Counter(classes for *_, classes in rows if "+" in classes)
    table = [[classes, number] for classes, number in mixes.most_common()]
    write_table(f"{arguments.out}/buffers_mixed.tsv", ["classes", "count"], table)

    total = count[("total", "all")]
    print(f"hold_buffer_table: {total} hold buffers, {area[('total', 'all')]:.2f} um2, "
          f"{count[('total', 'cts')]} from the clock tree and {count[('total', 'grt')]} from global route, "
          f"{mixed} serving more than one class")
    for label, _ in CLASSES:
        print(f"hold_buffer_table: {label:22s} {count[(label, 'all')]:6d} {area[(label, 'all')]:8.2f} um2")


def hops(arguments):
    sizes, outputs, blocks = read_lef(arguments.lef)
    print(f"hold_buffer_table: reading {arguments.layout}")
    layout = Layout(arguments.layout, outputs, blocks)

    # Read the slack of every scan input in each mode
    slacks = {}
    for entry in arguments.slack:
        mode, path = entry.split("=", 1)
        table = {}
        with open(path) as report:
            for line in report:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 2:
                    fail(f"{path}: cannot read the line {line.strip()}")
                table[words[0]] = None if words[1] == "untimed" else float(words[1])
        if not table:
            fail(f"{path} holds no scan input")
        slacks[mode] = table
    modes = list(slacks)

    # Class every hop into a scan input
    registers = sorted(name for name in layout.masters
                       if layout.is_register(name) and (name, "SI") in layout.pin_net)
    if not registers:
        fail(f"{arguments.layout} holds no scan flip-flop")
    hop_rows = []
    for register in registers:
        name, problem = layout.scan_class(register)
        if name is None:
            fail(problem)
        pin = register.replace("\\", "") + "/SI"
        row = [pin, name]
        for mode in modes:
            if pin not in slacks[mode]:
                fail(f"the {mode} report has no slack for {pin}")
            row.append(slacks[mode][pin])
        hop_rows.append(row)
    with open(f"{arguments.work}/hops.tsv", "w") as table:
        table.write("\t".join(["pin", "class"] + modes) + "\n")
        for row in hop_rows:
            table.write("\t".join("untimed" if value is None else str(value) for value in row) + "\n")
    print(f"hold_buffer_table: {len(hop_rows)} scan hops, written to {arguments.work}/hops.tsv")

    # Minimum, median and counts under the repair target per class and mode
    labels = [label for label, _ in CLASSES if label.startswith("scan")]
    summary = []
    histogram = collections.Counter()
    for mode_index, mode in enumerate(modes):
        for label in labels + ["all"]:
            values = [row[2 + mode_index] for row in hop_rows if label in ("all", row[1])]
            timed = sorted(value for value in values if value is not None)
            untimed = len(values) - len(timed)
            if timed:
                row = [mode, label, len(values), untimed, f"{timed[0]:.1f}", f"{statistics.median(timed):.1f}",
                       sum(value < 0 for value in timed), sum(value < arguments.margin for value in timed)]
            else:
                row = [mode, label, len(values), untimed, "", "", 0, 0]
            summary.append(row)
            if label != "all":
                for value in timed:
                    histogram[(mode, label, HOP_BINS_PS * int(value // HOP_BINS_PS))] += 1
    write_table(f"{arguments.out}/scan_hops.tsv",
                ["mode", "class", "hops", "untimed", "min_ps", "median_ps", "under_0_ps",
                 f"under_{arguments.margin:g}_ps"], summary)
    low = min(bin_start for (_, _, bin_start) in histogram)
    high = max(bin_start for (_, _, bin_start) in histogram)
    table = []
    for mode in modes:
        for bin_start in range(low, high + HOP_BINS_PS, HOP_BINS_PS):
            table.append([mode, f"{bin_start}", f"{bin_start + HOP_BINS_PS}"]
                         + [histogram[(mode, label, bin_start)] for label in labels])
    write_table(f"{arguments.out}/scan_hop_histogram.tsv", ["mode", "from_ps", "to_ps"] + labels, table)
    for row in summary:
        if row[1] == "all" or row[2]:
            print("hold_buffer_table: hops " + " ".join(str(value) for value in row))


def cell_lists(arguments):
    sizes, _, blocks = read_lef(arguments.lef)
    cells = sorted(name for name in sizes if name not in blocks and "_ASAP7_75t_" in name)
    watched = [f"HB{drive}xp67_ASAP7_75t_R" for drive in range(1, 5)] + ["BUFx2_ASAP7_75t_R"]
    table = []
    for entry in arguments.list:
        label, source = entry.split("=", 1)
        path, variable = source.rsplit(":", 1)
        patterns = None
        with open(path) as settings:
            for line in settings:
                match = re.match(rf"^\s*(export\s+)?{variable}\s*(:|=|:=)\s*(.*)$", line)
                if match:
                    patterns = match.group(3).split()
        if patterns is None:
            fail(f"{path} gives no {variable}")
        if not patterns:
            fail(f"{variable} of {path} is empty")
        barred = {cell for cell in cells if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)}
        usable = ["no" if cell in barred else "yes" for cell in watched]
        table.append([label, variable, len(patterns), len(barred)] + usable)
        print(f"hold_buffer_table: {label:28s} {variable:24s} {len(patterns):4d} entries bar {len(barred):4d} of "
              f"{len(cells)} cells; HB1-4xp67_R, BUFx2_R usable: {' '.join(usable)}")
    write_table(f"{arguments.out}/dont_use.tsv", ["list", "variable", "entries", "cells_barred"]
                + [f"{cell.split('_')[0]}_R_usable" for cell in watched], table)


def ps(value):
    return f"{value:.1f}".replace("-0.0", "0.0")


def read_slacks(path):
    table = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                fail(f"{path}: cannot read the line {line.strip()}")
            table[words[0]] = float(words[1])
    if not table:
        fail(f"{path} holds no endpoint")
    return table


def correlate(arguments):
    slacks = {}
    for entry in arguments.slack:
        name, path = entry.split("=", 1)
        slacks[name] = read_slacks(path)
    table = []
    for entry in arguments.pair:
        label, pair = entry.split("=", 1)
        compared, reference = pair.split(":")
        for name in (compared, reference):
            if name not in slacks:
                fail(f"no slack table {name} for {label}")
        worst = sorted(slacks[reference].items(), key=lambda item: item[1])[:arguments.endpoints]
        if len(worst) < arguments.endpoints:
            fail(f"{reference} holds {len(worst)} endpoints, fewer than {arguments.endpoints}")
        shifts = [slacks[compared][name] - slack for name, slack in worst if name in slacks[compared]]
        if len(shifts) < 0.95 * arguments.endpoints:
            fail(f"{compared} lacks {arguments.endpoints - len(shifts)} of the {arguments.endpoints} worst endpoints of {reference}")
        # Endpoints that only the compared timing checks
        extra = [slack for name, slack in slacks[compared].items() if name not in slacks[reference]]
        row = [label, compared, reference, ps(min(slacks[compared].values())), ps(worst[0][1]), len(shifts),
               ps(statistics.mean(shifts)), ps(statistics.stdev(shifts)), ps(min(shifts)), ps(max(shifts)),
               len(extra), ps(min(extra)) if extra else ""]
        table.append(row)
        print("hold_buffer_table: " + " ".join(str(value) for value in row))
    write_table(f"{arguments.out}/flow_signoff.tsv",
                ["difference", "compared", "reference", "compared_worst_ps", "reference_worst_ps", "endpoints",
                 "mean_shift_ps", "sigma_ps", "least_shift_ps", "largest_shift_ps", "compared_only_endpoints",
                 "compared_only_worst_ps"], table)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("buffers")
    table.add_argument("--final", required=True)
    table.add_argument("--cts", required=True)
    table.add_argument("--grt", required=True)
    table.add_argument("--lef", nargs="+", required=True)
    table.add_argument("--out", required=True)
    table.set_defaults(run=buffers)
    table = commands.add_parser("hops")
    table.add_argument("--layout", required=True)
    table.add_argument("--slack", action="append", required=True, help="MODE=FILE of pin and slack in ps")
    table.add_argument("--lef", nargs="+", required=True)
    table.add_argument("--margin", type=float, default=15.0)
    table.add_argument("--out", required=True)
    table.add_argument("--work", required=True)
    table.set_defaults(run=hops)
    table = commands.add_parser("cell-lists")
    table.add_argument("--list", action="append", required=True, help="LABEL=FILE:VARIABLE")
    table.add_argument("--lef", nargs="+", required=True)
    table.add_argument("--out", required=True)
    table.set_defaults(run=cell_lists)
    table = commands.add_parser("correlate")
    table.add_argument("--slack", action="append", required=True, help="NAME=FILE of endpoint and slack in ps")
    table.add_argument("--pair", action="append", required=True, help="LABEL=COMPARED:REFERENCE")
    table.add_argument("--endpoints", type=int, default=1000)
    table.add_argument("--out", required=True)
    table.set_defaults(run=correlate)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
