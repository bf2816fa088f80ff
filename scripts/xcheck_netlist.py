#!/usr/bin/env python3
"""Prepare a home_buffer gate netlist for Icarus with the kit's cell models."""
import argparse
import glob
import os
import re
import sys

PORT_WIDTHS = {
    "clk_core": 1, "rst_core_n": 1, "clk_net": 1, "rst_net_n": 1,
    "term_valid": 1, "term_ready": 1, "term_data": 128,
    "tuple_valid": 1, "tuple_ready": 1, "tuple_data": 456,
    "intg_out_valid": 1, "intg_out_ready": 1, "intg_out_data": 192,
    "intg_wb_valid": 1, "intg_wb_ready": 1, "intg_wb_data": 192,
    "imp_valid": 1, "imp_data": 128, "imp_credit": 1,
    "exp_valid": 1, "exp_data": 128, "exp_credit": 1,
    "scan_en": 1, "test_mode": 1, "scan_in": 9, "scan_out": 9,
}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")

IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
STATEMENT_KINDS = re.compile(r"^\s*(module|endmodule|input|output|inout|wire|assign)\b")
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s*(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + IDENT + r"(?:\s*\[\d+\])?|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(" + IDENT + r")\s*$", re.S)


def fail(message):
    print(f"xcheck_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def net_key(text):
    return re.sub(r"\s+", "", text)


def kit_cells(kit):
    cells = {}
    for path in glob.glob(os.path.join(kit, "asap7sc7p5t_*.v")):
        with open(path) as model:
            for name, block in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", model.read(), re.M | re.S):
                outputs = re.findall(r"^\s*output\s+([\w\s,]+);", block, re.M)
                inputs = re.findall(r"^\s*input\s+([\w\s,]+);", block, re.M)
                cells[name] = ([p.strip() for line in outputs for p in line.split(",")],
                               [p.strip() for line in inputs for p in line.split(",")])
    return cells


def delayed_wrapper(base, pins):
    # Flop outputs change 1 ps after the edge, so that zero-delay clock gates cannot race the data.
    outputs, inputs = pins
    ports = ", ".join([f"output {p}" for p in outputs] + [f"input {p}" for p in inputs])
    lines = [f"module {base}_delayed ({ports});"]
    lines += [f"  wire {p}_state;" for p in outputs]
    connections = ", ".join([f".{p}({p}_state)" for p in outputs] + [f".{p}({p})" for p in inputs])
    lines.append(f"  {base}_ASAP7_75t_R model ({connections});")
    lines += [f"  assign #0.001 {p} = {p}_state;" for p in outputs]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--freeze-behind", metavar="PORT",
                        help="mutant: the flop nearest behind PORT loads its own output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    match = re.search(r"^\s*module\s+home_buffer\s*\(.*?;(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module home_buffer in {args.netlist}")
    header_end = match.start(1)
    body = match.group(1)
    if re.search(r"^\s*module\b", text[match.end():], re.M) or re.search(r"^\s*module\b", text[:match.start()], re.M):
        fail("more than one module in the netlist; a flat netlist is expected")

    # Statements of the top module
    kit = kit_cells(args.kit)
    sequential = set()
    ports = {}
    instances = []
    assigns = []
    kept = []
    for statement in body.split(";"):
        if not statement.strip():
            kept.append(statement)
            continue
        kind = STATEMENT_KINDS.match(statement)
        if kind:
            word = kind.group(1)
            if word in ("input", "output", "inout"):
                declared = DECLARATION.match(statement)
                if not declared:
                    fail(f"unparsed port declaration: {statement.strip()[:120]}")
                name = declared.group(5).strip().lstrip("\\")
                bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    ports.setdefault(name, set()).update(range(min(low, high), max(low, high) + 1))
                    ports[name].add("bus")
                elif bit:
                    ports.setdefault(bit.group(1), set()).add(int(bit.group(2)))
                else:
                    ports.setdefault(name, set()).add(0)
            elif word == "assign":
                sides = statement.split("=", 1)
                if len(sides) != 2:
                    fail(f"unparsed assign: {statement.strip()[:120]}")
                assigns.append((net_key(sides[0].replace("assign", "", 1)), net_key(sides[1])))
            kept.append(statement)
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            fail(f"unparsed statement: {statement.strip()[:120]}")
        cell, name, pins_text = instance.group(1).strip(), instance.group(2).strip(), instance.group(3)
        pins = {pin: value for pin, value in PIN.findall(pins_text)}
        if pins_text.strip() and not pins:
            fail(f"unparsed pins of {name}: {pins_text.strip()[:120]}")
        if cell.startswith(PHYSICAL):
            if any(value.strip() for value in pins.values()):
                fail(f"physical cell {name} ({cell}) has signal connections")
            continue
        base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)
        if base != cell:
            if base + "_ASAP7_75t_R" not in kit:
                fail(f"cell {cell} ({name}) has no model in {args.kit}")
            if SEQUENTIAL.match(base):
                sequential.add(base)
                cell = base + "_delayed"
            else:
                cell = base + "_ASAP7_75t_R"
        elif not cell.startswith("fakeram_"):
            fail(f"cell {cell} ({name}) is neither a kit cell nor a fakeram")
        instances.append([cell, name, pins])
        kept.append(None)

    # Ports against the interface
    for port, width in PORT_WIDTHS.items():
        bits = ports.get(port, set()) - {"bus"}
        if bits != set(range(width)):
            fail(f"port {port}: expected {width} bits, netlist has {len(bits)}")
    extra = set(ports) - set(PORT_WIDTHS)
    if extra:
        fail(f"ports not in the interface: {', '.join(sorted(extra))}")

    if args.freeze_behind:
        freeze(instances, assigns, args.freeze_behind)

    # Mapped netlist
    os.makedirs(args.out_dir, exist_ok=True)
    with open(os.path.join(args.out_dir, "netlist.v"), "w") as out:
        out.write(text[:header_end])
        pending = iter(instances)
        for statement in kept:
            if statement is not None and not statement.strip():
                out.write(statement)
            elif statement is None:
                cell, name, pins = next(pending)
                connections = ",\n    ".join(f".{pin}({value})" for pin, value in pins.items())
                out.write(f"\n  {cell} {name} (\n    {connections});")
            else:
                out.write(statement + ";")
        out.write("\nendmodule\n")

    with open(os.path.join(args.out_dir, "cells.v"), "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for base in sorted(sequential):
            out.write(delayed_wrapper(base, kit[base + "_ASAP7_75t_R"]))

    # Instance connections for a testbench with one vector a port
    with open(os.path.join(args.out_dir, "ports.vh"), "w") as out:
        connections = []
        for port, width in PORT_WIDTHS.items():
            if "bus" in ports[port] or width == 1:
                connections.append(f".{port}({port})")
            else:
                connections += [f".\\{port}[{bit}] ({port}[{bit}])" for bit in range(width)]
        out.write("  home_buffer dut (\n    " + ",\n    ".join(connections) + "\n  );\n")
    print(f"xcheck_netlist: {len(instances)} cells, {len(ports)} ports")


def freeze(instances, assigns, port):
    drivers = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, value in pins.items():
            if pin in OUTPUT_PINS and value.strip():
                drivers[net_key(value)] = index
    aliases = dict(assigns)

    # Nearest flop behind the port, through combinational cells
    frontier = [port]
    seen = set()
    while frontier:
        following = []
        for net in frontier:
            net = aliases.get(net, net)
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            cell, name, pins = instances[drivers[net]]
            if SEQUENTIAL.match(cell):
                pins["D"] = pins["QN"]
                print(f"xcheck_netlist: mutant: {name.strip()} ({cell}) behind {port} loads its own output")
                return
            if cell.startswith(("fakeram_", "ICG")):
                continue
            following += [net_key(value) for pin, value in pins.items() if pin not in OUTPUT_PINS]
        frontier = following
    fail(f"no flop found behind {port}")


if __name__ == "__main__":
    main()
