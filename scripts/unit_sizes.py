#!/usr/bin/env python3
"""Cell counts of home_buffer by top-level unit, from the synthesized netlist to the final one.

    python3 scripts/unit_sizes.py --run "run S2" 1_synth.v 3_place.odb 6_final.v

A database is written out as Verilog by openroad first.

Synthesis names only its registers and clock gates after the hierarchy (u_gather.u_assembly.x_reg). Every
other cell is given the unit of the cells that it drives, or failing that of its drivers, and keeps that unit
in the later netlists. A cell added by the flow is told apart by its name.
"""
import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import tempfile

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
ANONYMOUS = re.compile(r"^_\d+_$")
MACRO = re.compile(r"^fakeram")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")

# Cells added by the flow, by the name that each command gives them
KINDS = (
    ("clock tree", re.compile(r"^(clkbuf_|clkload\d|delaybuf_|sram_clock_buffer_)")),
    ("hold", re.compile(r"^hold\d+$")),
    ("repair", re.compile(r"^(place|rebuffer|split|clone|wire|load_slew)\d*$")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
    ("tap", re.compile(r"^TAP_")),
    ("filler", re.compile(r"^FILLER")),
)
SHARED = "clock tree, shared"


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return "design"


class ParseError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    """Statements split at semicolons outside escaped names."""
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            yield text[start:index].strip()
            start = index + 1
        index += 1
    tail = text[start:].strip()
    if tail:
        yield tail


def split_top(text, separator):
    """Split at separator outside braces, parentheses and escaped names."""
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current).strip())
    return [part for part in parts if part]


SELECT = re.compile(r"^\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$")
CONSTANT = re.compile(r"^(\d+)'[bhdoBHDO][0-9a-fA-FxXzZ_]+$")
PLAIN = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\s*(\[.*\])?$")


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.ranges = {}
        self.cells = {}
        self.parent = {}
        self.parse()
        self.connect()

    # Net bits
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def bits(self, expression):
        """Ordered net bits of an expression; None stands for a constant bit."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise ParseError(f"unclosed concatenation {expression[:60]}")
            found = []
            for part in split_top(expression[1:-1], ","):
                found.extend(self.bits(part))
            return found
        match = CONSTANT.match(expression)
        if match:
            return [None] * int(match.group(1))
        if expression.startswith("\\"):
            end = 0
            while end < len(expression) and not expression[end].isspace():
                end += 1
            name, select = expression[1:end], expression[end:].strip() or None
        else:
            match = PLAIN.match(expression)
            if not match:
                raise ParseError(f"unreadable net {expression[:60]}")
            name, select = match.group(1), match.group(2)
        if select is None:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        match = SELECT.match(select)
        if not match:
            raise ParseError(f"unreadable select {expression[:60]}")
        high = int(match.group(1))
        low = int(match.group(2)) if match.group(2) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse(self):
        with open(self.path) as handle:
            text = strip_comments(handle.read())
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
        if len(modules) != 1:
            raise ParseError(f"{self.path}: expected one module, found {len(modules)}")
        self.top = modules[0].lstrip("\\")
        body = text[text.index(";", text.index("module")) + 1:]
        end = body.rfind("endmodule")
        if end < 0:
            raise ParseError(f"{self.path}: no endmodule")
        self.assigns = []
        for statement in statements(body[:end]):
            word = statement.split(None, 1)[0]
            if word in DECLARATIONS:
                self.declare(statement[len(word):].strip())
            elif word == "assign":
                left, _, right = statement[len("assign"):].partition("=")
                if not right:
                    raise ParseError(f"{self.path}: unreadable assign {statement[:80]}")
                self.assigns.append((left, right))
            else:
                self.instance(statement)

    def declare(self, rest):
        match = re.match(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", rest, flags=re.S)
        span = None
        if match:
            span = (int(match.group(1)), int(match.group(2)))
            rest = match.group(3)
        for name in split_top(rest, ","):
            name = name.strip().lstrip("\\").strip()
            if span:
                self.ranges[name] = span

    def instance(self, statement):
        match = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise ParseError(f"{self.path}: unreadable statement {statement[:80]}")
        master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for connection in split_top(connections, ","):
            pin = re.match(r"^\.\s*(\w+)\s*\((.*)\)$", connection, flags=re.S)
            if not pin:
                raise ParseError(f"{self.path}: unreadable connection {connection[:80]} of {name}")
            pins[pin.group(1)] = pin.group(2)
        if name in self.cells:
            raise ParseError(f"{self.path}: two instances named {name}")
        self.cells[name] = (master, pins)

    def connect(self):
        for left, right in self.assigns:
            left_bits, right_bits = self.bits(left), self.bits(right)
            if len(left_bits) != len(right_bits):
                raise ParseError(f"{self.path}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for first, second in zip(left_bits, right_bits):
                if first is not None and second is not None:
                    self.union(first, second)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            directions = self.directions.get(master)
            if directions is None:
                raise ParseError(f"{self.path}: no LEF for {master} ({name})")
            for pin, expression in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise ParseError(f"{self.path}: {master} has no pin {pin}")
                for bit in self.bits(expression):
                    if bit is None:
                        continue
                    net = self.find(bit)
                    if direction == "OUTPUT":
                        self.drivers[net].append(name)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append(name)
                        self.inputs[name].append(net)


def netlist_of(path, folder):
    """The path itself for a netlist; for a database, its Verilog written by openroad into folder."""
    if not path.endswith(".odb"):
        return path
    netlist = os.path.join(folder, os.path.basename(path)[:-4] + ".v")
    script = os.path.join(folder, "write_verilog.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{path}}}\nwrite_verilog {{{netlist}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise ParseError(f"openroad could not write {path} as Verilog: {result.stderr.strip()[-300:]}")
    return netlist


def read_directions(lef_dir):
    directions = {}
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise ParseError(f"no LEF in {lef_dir}")
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_units(rtl):
    with open(rtl) as handle:
        text = strip_comments(handle.read())
    units = re.findall(r"\b(u_\w+)\s*\(", text)
    if not units:
        raise ParseError(f"no instance found in {rtl}")
    return units


def seed(name, units, own):
    """Unit of a cell from its own name, or None when the name says nothing."""
    if ANONYMOUS.match(name) or kind_of(name) != "design":
        return None
    head = name.split(".", 1)[0]
    if "." in name and head in units:
        return head
    return own


def attribute(netlist, units, own, known, synthesized):
    """Unit of every cell: known ones kept, the rest by name, then by loads, then by drivers.

    A cell that synthesis did not make is placed by its connections alone, because repair names a new tie
    cell after one of its loads, or even after the block.
    """
    label = {}
    for name in netlist.cells:
        if name in known:
            label[name] = known[name]
        elif synthesized is None or name in synthesized:
            unit = seed(name, units, own)
            if unit:
                label[name] = unit

    # A synthesized cell that drives a net named inside a unit belongs to that unit.
    for name in netlist.cells:
        if name in label or kind_of(name) != "design" or (synthesized is not None and name not in synthesized):
            continue
        for net in netlist.outputs[name]:
            head = net.split(".", 1)[0]
            if "." in net and head in units:
                label[name] = head
                break

    def neighbours(name, forward):
        found = []
        for net in (netlist.outputs if forward else netlist.inputs)[name]:
            for other in (netlist.loads if forward else netlist.drivers)[net]:
                if other != name:
                    found.append(label.get(other))
        return found

    # Loads first, waiting for every load while that makes progress, then drivers. A cell that meets only
    # the block's ports is the block's own.
    pending = [name for name in netlist.cells if name not in label]
    for forward, complete in ((True, True), (True, False), (False, False)):
        changed = True
        while changed and pending:
            changed = False
            remaining = []
            for name in pending:
                found = neighbours(name, forward)
                known_units = [unit for unit in found if unit]
                if not known_units or (complete and len(known_units) < len(found)):
                    remaining.append(name)
                    continue
                counts = collections.Counter(known_units)
                if kind_of(name) == "clock tree" and (len(counts) > 1 or SHARED in counts):
                    label[name] = SHARED
                else:
                    label[name] = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
                changed = True
            pending = remaining
    for name in pending:
        cell_neighbours = neighbours(name, True) + neighbours(name, False)
        label[name] = own if not cell_neighbours else "unattributed"
    return label


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth")
    parser.add_argument("placed")
    parser.add_argument("final")
    parser.add_argument("--run", required=True, help="the run, for the title")
    parser.add_argument("--rtl", default="rtl/home_buffer.sv")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        directions = read_directions(args.lef_dir)
        units = read_units(args.rtl)
        with tempfile.TemporaryDirectory() as folder:
            synth = Netlist(netlist_of(args.synth, folder), directions)
            placed = Netlist(netlist_of(args.placed, folder), directions)
            final = Netlist(netlist_of(args.final, folder), directions)
    except (ParseError, OSError) as error:
        print(f"unit_sizes.py: {error}", file=sys.stderr)
        return 1

    own = f"{synth.top} (own logic)"
    synth_label = attribute(synth, units, own, {}, None)
    placed_label = attribute(placed, units, own, synth_label, synth.cells)
    final_label = attribute(final, units, own, {**synth_label, **placed_label}, synth.cells)

    table = collections.defaultdict(collections.Counter)
    for name, (master, _) in synth.cells.items():
        unit = synth_label[name]
        if MACRO.match(master):
            table[unit]["srams"] += 1
            continue
        table[unit]["synthesis"] += 1
        if FLOP.match(master):
            table[unit]["flops"] += 1
    for name, (master, _) in placed.cells.items():
        if not MACRO.match(master):
            unit = "tap cells" if kind_of(name) == "tap" else placed_label[name]
            table[unit]["placed"] += 1
    for name, (master, _) in final.cells.items():
        kind = kind_of(name)
        if MACRO.match(master) or kind in ("tap", "filler"):
            continue
        unit = final_label[name]
        table[unit]["final"] += 1
        if kind == "clock tree":
            table[unit]["tree"] += 1
        elif kind == "hold":
            table[unit]["hold"] += 1
        elif kind != "design" or name not in synth.cells:
            table[unit]["repair"] += 1

    order = [unit for unit in units if unit in table]
    order += [unit for unit in (own, SHARED, "tap cells", "unattributed") if unit in table]
    order += sorted(unit for unit in table if unit not in order)
    total = collections.Counter()
    for unit in order:
        total.update(table[unit])

    columns = (("synthesis", "Synthesis"), ("flops", "Flops"), ("srams", "SRAMs"), ("placed", "Placed"),
               ("final", "Final"), ("tree", "Tree"), ("hold", "Hold"), ("repair", "Repair"))
    rows = [[unit] + [f"{table[unit][key]:,}" for key, _ in columns] for unit in order]
    rows.append(["Total"] + [f"{total[key]:,}" for key, _ in columns])
    header = ["Unit"] + [title for _, title in columns]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    print(f"Cells by unit, {args.run}")
    print()
    print(f"Synthesis: {args.synth}. Placed: {args.placed}. Final: {args.final}.")
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows[:-1]:
        print(line(row))
    print(rule)
    print(line(rows[-1]))
    print(rule)
    print()
    print("Synthesis and Flops count the standard cells and flip-flops of the synthesized netlist. Placed")
    print("counts every standard cell of the placed netlist, tap cells included, and Final the standard cells")
    print("of the final netlist without taps and fillers. Of the final cells, Tree counts those that the clock-")
    print("tree builder added (clkbuf_, clkload, delaybuf_ and sram_clock_buffer_), Hold those of hold repair")
    print("(hold), and Repair those of port buffering and the other repairs (input, output, place, load_slew,")
    print("wire, rebuffer, split and clone, and the tie cells that repair names after a load). Synthesis names")
    print("only registers and clock gates after the hierarchy. Every other cell counts with the unit of the")
    print("cells that it drives, or failing that of its drivers, so the logic between two units counts with")
    print("the unit that it feeds.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
