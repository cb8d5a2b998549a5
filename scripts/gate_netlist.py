"""Flat gate-level netlists as Yosys writes them, and the pins of their Liberty cells."""
import re

INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\(\s*$")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?\s*$")
ASSIGN = re.compile(r"^\s+assign\s+(.*?)\s*=\s*(.*?)\s*;\s*$")
DECLARATION = re.compile(r"^\s+(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)\s*;\s*$")


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def bits(text, widths):
    """The single-bit nets of a connection, most significant first."""
    text = text.strip()
    if text == "":
        return []
    if text.startswith("{"):
        parts = [part for part in re.split(r",(?![^\[]*\])", text[1:-1])]
        result = []
        for part in parts:
            result.extend(bits(part, widths))
        return result
    match = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", text)
    if match:
        size = int(match.group(1))
        value = int(match.group(3), 16 if match.group(2) == "h" else 2)
        return [f"const:{(value >> i) & 1}" for i in reversed(range(size))]
    match = re.match(r"^(\S+)\s*\[(\d+):(\d+)\]$", text)
    if match and not text.startswith("\\"):
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{i}]" for i in range(high, low + step, step)]
    net = name(text)
    if net in widths:
        high, low = widths[net]
        step = -1 if high >= low else 1
        return [f"{net}[{i}]" for i in range(high, low + step, step)]
    return [net]


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.widths = {}
        self.assigns = []
        self.spans = {}
        self.raw_pins = {}
        with open(path) as channel:
            self.lines = channel.read().split("\n")
        current = None
        pending = []
        for number, line in enumerate(self.lines):
            if current is not None:
                if line.strip() == ");":
                    cell_type, cell_name = current
                    pins = {}
                    raw = {}
                    for pin_line in pending:
                        match = PIN.match(pin_line)
                        if not match:
                            raise ValueError(f"unparsed pin line in {cell_name}: {pin_line}")
                        pins[match.group(1)] = bits(match.group(2), self.widths)
                        raw[match.group(1)] = match.group(2)
                    self.cells[cell_name] = (cell_type, pins)
                    self.raw_pins[cell_name] = raw
                    self.spans[cell_name] = (start, number)
                    current = None
                    pending = []
                else:
                    pending.append(line)
                continue
            match = DECLARATION.match(line)
            if match:
                kind, high, low, net = match.groups()
                net = name(net)
                if high is not None:
                    self.widths[net] = (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    self.ports[net] = kind
                continue
            match = INSTANCE.match(line)
            if match and not line.strip().startswith(("module", "assign", "input", "output", "wire")):
                current = (match.group(1), name(match.group(2)))
                start = number
                continue
            match = ASSIGN.match(line)
            if match:
                left = bits(match.group(1), self.widths)
                right = bits(match.group(2), self.widths)
                if len(left) != len(right):
                    raise ValueError(f"assign of unequal widths: {line}")
                self.assigns.extend(zip(left, right))
                continue
            if line.strip().startswith(("module", "endmodule", "/*", "(*")) or line.strip() == "" or \
                    line.startswith(", ") or line.strip().endswith(");") and "module" in line:
                continue
            if re.match(r"^,|^\s*\w.*\);$", line):
                continue
            raise ValueError(f"unparsed line: {line[:120]}")


def liberty_pins(paths):
    """Pin directions of every cell in the Liberty files, and the cells that hold state."""
    directions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        with open(path) as channel:
            for line in channel:
                stripped = line.strip()
                match = re.match(r'^cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'^pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'^bus\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'^direction\s*:\s*"?(\w+)"?\s*;', stripped)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                if re.match(r'^(ff|latch|statetable)\s*\(', stripped) and cell:
                    sequential.add(cell)
    return directions, sequential
