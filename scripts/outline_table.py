#!/usr/bin/env python3
"""Die, core and pin table of a DEF"""

import argparse
import hashlib
import os
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
SITE = re.compile(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", re.MULTILINE | re.DOTALL)
SITE_SIZE = re.compile(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)")
DEFAULT_LEF = os.path.join("platforms", "asap7", "lef", "asap7sc7p5t_28_R_1x_220121a.lef")
PIN_COLUMNS = ["name", "direction", "use", "layer", "x0", "y0", "x1", "y1", "status", "x", "y", "orientation"]


class OutlineError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_sites(lef_paths):
    sites = {}
    for path in lef_paths:
        if not os.path.isfile(path):
            raise OutlineError(f"no LEF {path}")
        with open(path) as stream:
            text = stream.read()
        for match in SITE.finditer(text):
            size = SITE_SIZE.search(match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sites:
        raise OutlineError(f"no site in {', '.join(lef_paths)}")
    return sites


def expect(tokens, position, text):
    if position >= len(tokens) or tokens[position] != text:
        found = tokens[position] if position < len(tokens) else "the end"
        raise OutlineError(f"expected '{text}', found '{found}'")
    return position + 1


def read_point(tokens, position):
    position = expect(tokens, position, "(")
    try:
        x, y = int(tokens[position]), int(tokens[position + 1])
    except (IndexError, ValueError):
        raise OutlineError(f"bad point at '{' '.join(tokens[position:position + 3])}'")
    return (x, y), expect(tokens, position + 2, ")")


def parse_pin(statement):
    tokens = TOKEN.findall(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise OutlineError(f"bad pin statement '{statement[:60]}'")
    name = tokens[1]
    direction = "-"
    use = "-"
    ports = []
    position = 2
    while position < len(tokens):
        position = expect(tokens, position, "+")
        keyword = tokens[position] if position < len(tokens) else ""
        position += 1
        if keyword == "NET":
            position += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            direction = tokens[position]
            position += 1
            if direction == "OUTPUT" and position < len(tokens) and tokens[position] == "TRISTATE":
                direction = "OUTPUT_TRISTATE"
                position += 1
        elif keyword == "USE":
            use = tokens[position]
            position += 1
        elif keyword == "PORT":
            ports.append({"shapes": [], "place": None})
        elif keyword == "LAYER":
            if not ports or ports[-1]["place"] is not None:
                ports.append({"shapes": [], "place": None})
            layer = tokens[position]
            first, position = read_point(tokens, position + 1)
            second, position = read_point(tokens, position)
            ports[-1]["shapes"].append((layer, first + second))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if not ports:
                raise OutlineError(f"pin {name} is placed before any shape")
            point, position = read_point(tokens, position)
            ports[-1]["place"] = (keyword, point, tokens[position])
            position += 1
        else:
            raise OutlineError(f"pin {name}: cannot read '+ {keyword}'")

    # Write one row a shape, with dashes for an unplaced port
    rows = []
    for port in ports:
        if not port["shapes"]:
            raise OutlineError(f"pin {name} has a port without a shape")
        status, point, orientation = port["place"] or ("-", ("-", "-"), "-")
        for layer, box in port["shapes"]:
            rows.append([name, direction, use, layer, *map(str, box), status, str(point[0]), str(point[1]), orientation])
    if not rows:
        raise OutlineError(f"pin {name} has no shape")
    return rows


def read_def(path, sites):
    if not os.path.isfile(path):
        raise OutlineError(f"no DEF {path}")
    outline = {"design": None, "units": None, "die": None, "rows": [], "pins": []}
    pin_text = None
    declared_pins = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if pin_text is not None:
                if words[:2] == ["END", "PINS"]:
                    break
                pin_text.append(line)
            elif words[0] == "DESIGN":
                outline["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                outline["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = re.findall(r"-?\d+", line)
                if len(numbers) < 4 or len(numbers) % 2:
                    raise OutlineError(f"cannot read {line.strip()}")
                outline["die"] = [int(number) for number in numbers]
            elif words[0] == "ROW":
                if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise OutlineError(f"cannot read {line.strip()}")
                outline["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                        int(words[11]), int(words[12])))
            elif words[0] == "PINS":
                declared_pins = int(words[1])
                pin_text = []
        else:
            if pin_text is not None:
                raise OutlineError(f"{path} ends inside PINS")
    for key in ("design", "units", "die"):
        if outline[key] is None:
            raise OutlineError(f"{path} has no {key.upper()}")
    if not outline["rows"]:
        raise OutlineError(f"{path} has no ROW")
    if pin_text is None:
        raise OutlineError(f"{path} has no PINS section")

    # Read the pins, one statement to each semicolon
    statements = [text.strip() for text in "".join(pin_text).split(";") if text.strip()]
    for statement in statements:
        try:
            outline["pins"].extend(parse_pin(statement))
        except OutlineError as error:
            words = statement.split()
            raise OutlineError(f"{error} in the statement of pin {words[1] if len(words) > 1 else statement[:40]}")
    pin_count = len(statements)
    if pin_count != declared_pins:
        raise OutlineError(f"PINS declares {declared_pins} pins, {pin_count} were read")

    # Derive the core from the rows
    site_names = sorted({row[0] for row in outline["rows"]})
    if len(site_names) != 1:
        raise OutlineError(f"rows of several sites: {' '.join(site_names)}")
    site = site_names[0]
    if site not in sites:
        raise OutlineError(f"site {site} is in no LEF given")
    width = round(sites[site][0] * outline["units"])
    height = round(sites[site][1] * outline["units"])
    boxes = [(x, y, x + (nx - 1) * sx + width, y + (ny - 1) * sy + height) for _, x, y, nx, ny, sx, sy in outline["rows"]]
    outline["core"] = [min(box[0] for box in boxes), min(box[1] for box in boxes),
                       max(box[2] for box in boxes), max(box[3] for box in boxes)]
    outline["row_count"] = [len(outline["rows"]), len({row[2] for row in outline["rows"]})]
    outline["site"] = [site, str(width), str(height)]
    return outline, pin_count


def records(outline):
    yield "design", [outline["design"]]
    yield "units", [str(outline["units"])]
    yield "die", [str(value) for value in outline["die"]]
    yield "core", [str(value) for value in outline["core"]]
    yield "rows", [str(value) for value in outline["row_count"]]
    yield "site", outline["site"]


def write_table(def_path, table_path, outline, pin_count, command):
    with open(table_path, "w") as out:
        out.write("# Generated by scripts/outline_table.py, do not edit\n")
        out.write(f"# Command: {command}\n")
        out.write(f"# DEF: {def_path}\n")
        out.write(f"# DEF SHA-256: {sha256(def_path)}\n")
        out.write("# Coordinates are in DEF units. The die is given by its corner points and the core by the\n")
        out.write("# bounding box of the rows. The rows line counts the ROW statements and the distinct row positions.\n")
        for key, values in records(outline):
            out.write("\t".join([key] + values) + "\n")
        out.write("# pin\t" + "\t".join(PIN_COLUMNS) + "\n")
        for row in outline["pins"]:
            out.write("\t".join(["pin"] + row) + "\n")
    print(f"outline-table: wrote {table_path}: {pin_count} pins, {len(outline['pins'])} shapes")


def read_table(path):
    if not os.path.isfile(path):
        raise OutlineError(f"no table {path}")
    table = {"pins": [], "sha256": None}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("# DEF SHA-256:"):
                table["sha256"] = line.split(":", 1)[1].strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "pin" and len(fields) == len(PIN_COLUMNS) + 1:
                table["pins"].append(fields[1:])
            elif fields[0] in ("design", "units", "die", "core", "rows", "site") and len(fields) > 1:
                table[fields[0]] = fields[1:]
            else:
                raise OutlineError(f"{path} line {number}: cannot read '{line[:60]}'")
    for key in ("design", "units", "die", "core", "rows", "site"):
        if key not in table:
            raise OutlineError(f"{path} has no {key} line")
    if not table["pins"]:
        raise OutlineError(f"{path} lists no pin")
    return table


def edge_orders(pins, die):
    x_values = die[0::2]
    y_values = die[1::2]
    left, right, bottom, top = min(x_values), max(x_values), min(y_values), max(y_values)
    edges = {"south": [], "north": [], "west": [], "east": []}
    for row in pins:
        if row[8] == "-":
            continue
        x, y = int(row[9]), int(row[10])
        x0, y0, x1, y1 = x + int(row[4]), y + int(row[5]), x + int(row[6]), y + int(row[7])
        if y0 <= bottom:
            edges["south"].append((x0, row[0]))
        elif y1 >= top:
            edges["north"].append((x0, row[0]))
        elif x0 <= left:
            edges["west"].append((y0, row[0]))
        elif x1 >= right:
            edges["east"].append((y0, row[0]))
    return {edge: [name for _, name in sorted(places)] for edge, places in edges.items()}


def compare(table, outline):
    differences = []

    def differ(text):
        differences.append(text)
        print(f"outline-table: FAIL {text}")

    # Compare die, core, rows and site
    for key, values in records(outline):
        if table[key] != values:
            differ(f"{key} is {' '.join(values)} in the DEF, {' '.join(table[key])} in the table")
        else:
            print(f"outline-table: ok   {key} {' '.join(values)}")

    # Compare the pins field by field
    expected = {}
    for row in table["pins"]:
        expected.setdefault(row[0], []).append(row)
    found = {}
    for row in outline["pins"]:
        found.setdefault(row[0], []).append(row)
    for name in expected:
        if name not in found:
            differ(f"pin {name} is missing from the DEF")
    for name in found:
        if name not in expected:
            differ(f"pin {name} is not in the table")
    pin_differences = 0
    for name, rows in expected.items():
        if name not in found:
            continue
        if len(found[name]) != len(rows):
            differ(f"pin {name} has {len(found[name])} shapes in the DEF, {len(rows)} in the table")
            pin_differences += 1
            continue
        for index, (want, have) in enumerate(zip(rows, found[name])):
            shape = f" shape {index}" if len(rows) > 1 else ""
            fields = [("direction", 1, 2), ("use", 2, 3), ("layer", 3, 4), ("shape", 4, 8), ("status", 8, 9),
                      ("location", 9, 11), ("orientation", 11, 12)]
            for label, start, end in fields:
                if want[start:end] != have[start:end]:
                    differ(f"pin {name}{shape} {label} is {' '.join(have[start:end])} in the DEF, "
                           f"{' '.join(want[start:end])} in the table")
                    pin_differences += 1
    if pin_differences == 0 and set(expected) == set(found):
        print(f"outline-table: ok   {len(expected)} pins: direction, use, layer, shape, location and orientation")

    # Compare the order in the DEF and along each edge
    table_names = list(dict.fromkeys(row[0] for row in table["pins"]))
    def_names = list(dict.fromkeys(row[0] for row in outline["pins"]))
    if table_names != def_names:
        position = next((index for index, pair in enumerate(zip(table_names, def_names)) if pair[0] != pair[1]),
                        min(len(table_names), len(def_names)))
        differ(f"pin order in the DEF departs from the table at pin {position}")
    table_edges = edge_orders(table["pins"], [int(value) for value in table["die"]])
    def_edges = edge_orders(outline["pins"], outline["die"])
    for edge, names in table_edges.items():
        if len(def_edges[edge]) != len(names):
            differ(f"{len(def_edges[edge])} pins on the {edge} edge in the DEF, {len(names)} in the table")
        elif def_edges[edge] != names:
            position = next(index for index, pair in enumerate(zip(names, def_edges[edge])) if pair[0] != pair[1])
            differ(f"{edge} pin order departs from the table at position {position}: "
                   f"{def_edges[edge][position]} in the DEF, {names[position]} in the table")
        elif names:
            print(f"outline-table: ok   {len(names)} {edge} pins in the table's order")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="TABLE", help="write the table of the DEF")
    action.add_argument("--compare", metavar="TABLE", help="compare the DEF with a table")
    parser.add_argument("--lef", action="append", help="LEF with the rows' site (default: the kit's RVT cells)")
    args = parser.parse_args()

    try:
        lef_paths = args.lef
        if not lef_paths:
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                raise OutlineError("FLOW_HOME is not set and no --lef is given")
            lef_paths = [os.path.join(flow_home, DEFAULT_LEF)]
        sites = read_sites(lef_paths)
        print(f"outline-table: reading {args.def_file}")
        outline, pin_count = read_def(args.def_file, sites)

        if args.write:
            command = " ".join(["python3", "scripts/outline_table.py"] + sys.argv[1:])
            write_table(args.def_file, args.write, outline, pin_count, command)
            return 0

        table = read_table(args.compare)
        print(f"outline-table: comparing with {args.compare} (DEF SHA-256 {table['sha256'] or 'not given'})")
        differences = compare(table, outline)
    except OutlineError as error:
        print(f"outline-table: FAIL {error}")
        return 2

    if differences:
        count = len(differences)
        print(f"outline-table: FAIL {count} {'difference' if count == 1 else 'differences'} from the table")
        return 1
    print("outline-table: PASS die, core, rows and pins equal the table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
