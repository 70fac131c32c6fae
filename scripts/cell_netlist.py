"""Flat gate netlist and Liberty reader"""

import gzip
import re


class NetlistError(Exception):
    pass


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def _nets(value):
    value = value.strip()
    if not value:
        return []
    if value.startswith("{"):
        if not value.endswith("}"):
            raise NetlistError(f"unbalanced concatenation {value[:60]}")
        return [plain_name(part) for part in value[1:-1].split(",")]
    return [plain_name(value)]


_connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
_instance = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
_assign = re.compile(r"^assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)$", re.S)
_declaration = re.compile(r"^(input|output|inout|wire|supply0|supply1)\b")


class Netlist:
    """One flat module: instances with their pin connections, and the assigns that join nets."""

    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.aliases = {}
        self.inputs = set()
        self.outputs = set()
        self._read()

    def _read(self):
        text = open(self.path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: {len(modules)} modules, a flat netlist has one")
        body = text.split("endmodule")[0]
        statements = body.split(";")
        header = statements.pop(0)
        if not re.match(r"\s*module\s+\w+", header):
            raise NetlistError(f"{self.path}: no module header")
        for number, statement in enumerate(statements):
            statement = statement.strip()
            if not statement:
                continue
            if _declaration.match(statement):
                kind = statement.split()[0]
                if kind in ("input", "output"):
                    names, width = self._declared(statement)
                    (self.inputs if kind == "input" else self.outputs).update(names if not width else
                        [f"{name}[{bit}]" for name in names for bit in width])
                continue
            match = _assign.match(statement)
            if match:
                self.aliases[plain_name(match.group(1))] = plain_name(match.group(2))
                continue
            match = _instance.match(statement)
            if not match:
                raise NetlistError(f"{self.path}: cannot parse statement {number + 1}: {statement[:100]}")
            cell, name, body_text = match.group(1), plain_name(match.group(2)), match.group(3)
            pins = {}
            for connection in _connection.finditer(body_text):
                pins[connection.group(1)] = _nets(connection.group(2))
            rest = _connection.sub("", body_text).replace(",", "").strip()
            if rest:
                raise NetlistError(f"{self.path}: cannot parse the connections of {name}: {rest[:80]}")
            self.instances[name] = (cell, pins)

    @staticmethod
    def _declared(statement):
        match = re.match(r"^\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [plain_name(name) for name in match.group(4).split(",")]
        if not match.group(1):
            return names, None
        high, low = int(match.group(2)), int(match.group(3))
        return names, range(min(high, low), max(high, low) + 1)

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


class Liberty:
    """Cell areas, pin directions, clock pins and the kind of each cell: flip-flop, latch, clock gate or macro."""

    _token = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)"
                        r"|\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)"
                        r"|\barea\s*:\s*([0-9.eE+-]+)"
                        r"|\bdirection\s*:\s*\"?(\w+)"
                        r"|\bclock\s*:\s*\"?true"
                        r"|\b(ff|latch|memory|ff_bank|latch_bank)\s*\("
                        r"|\bclock_gating_integrated_cell\s*:"
                        r"|\bfunction\s*:\s*\"([^\"]*)\"")

    def __init__(self, paths):
        self.area = {}
        self.kind = {}
        self.pins = {}
        self.clock_pins = {}
        self.functions = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for token in self._token.finditer(text):
            whole = token.group(0)
            if token.group(1):
                cell = token.group(1)
                pin = None
                self.pins.setdefault(cell, {})
                self.clock_pins.setdefault(cell, set())
                self.kind.setdefault(cell, "logic")
            elif cell is None:
                continue
            elif token.group(2):
                pin = token.group(3)
                self.pins[cell].setdefault(pin, "input")
            elif token.group(4):
                if pin is None and cell not in self.area:
                    self.area[cell] = float(token.group(4))
            elif token.group(5):
                if pin is not None:
                    self.pins[cell][pin] = token.group(5)
            elif whole.startswith("clock") and not whole.startswith("clock_gating"):
                if pin is not None:
                    self.clock_pins[cell].add(pin)
            elif token.group(6):
                kind = token.group(6)
                if kind in ("ff", "ff_bank"):
                    self.kind[cell] = "flip-flop"
                elif kind in ("latch", "latch_bank") and self.kind[cell] != "clock gate":
                    self.kind[cell] = "latch"
                elif kind == "memory":
                    self.kind[cell] = "macro"
            elif whole.startswith("clock_gating"):
                self.kind[cell] = "clock gate"
            elif token.group(7) is not None and pin is not None:
                self.functions.setdefault(cell, {})[pin] = token.group(7)

    def output_pins(self, cell):
        return [pin for pin, direction in self.pins.get(cell, {}).items() if direction == "output"]
