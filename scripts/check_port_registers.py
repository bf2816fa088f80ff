#!/usr/bin/env python3
"""Output ports of the RTL that do not come straight from a flop, found on Yosys's flat generic netlist."""
import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

# Yosys flop cells, coarse and fine. Latches are not registers here.
FLOP = re.compile(r"^\$(_)?(aldff|aldffe|adff|adffe|sdff|sdffe|sdffce|dff|dffe|dffsr|dffsre)(_|$)", re.I)
PASS_THROUGH = {"$pos", "$buf", "$_BUF_"}
CONSTANT_BITS = {"0", "1", "x", "z"}


def fail_to_run(message):
    print(f"check_port_registers: ERROR: {message}")
    sys.exit(2)


def sources_from_design(root):
    try:
        with open(os.path.join(root, "design.json")) as design:
            data = json.load(design)
        return data["top"], data["files"]
    except (OSError, ValueError, KeyError) as error:
        fail_to_run(f"cannot read the top and files from design.json: {error}")


def run_yosys(top, files, work):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libs = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib")))
    libs += [os.path.join(lib_dir, name) for name in ("fakeram_256x128.lib", "fakeram_256x64.lib")]
    for path in libs + list(files):
        if not os.path.isfile(path):
            fail_to_run(f"{path} not found")
    if len(libs) < 3:
        fail_to_run(f"no sequential library in {lib_dir}")

    netlist = os.path.join(work, "generic.json")
    script = os.path.join(work, "generic.ys")
    with open(script, "w") as out:
        for lib in libs:
            out.write(f"read_liberty -lib {lib}\n")
        out.write(f"read_slang --top {top} {' '.join(files)}\n")
        out.write(f"hierarchy -check -top {top}\n")
        out.write("proc\nflatten\nmemory\nopt_clean\n")
        out.write(f"write_json {netlist}\n")
    env = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    try:
        result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True, env=env,
                                timeout=900)
    except FileNotFoundError:
        fail_to_run("yosys not found")
    except subprocess.TimeoutExpired:
        fail_to_run("yosys timed out after 900 s")
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail_to_run(f"yosys failed (exit {result.returncode})")
    with open(netlist) as source:
        design = json.load(source)
    if top not in design.get("modules", {}):
        fail_to_run(f"no module {top} in the generic netlist")
    return design["modules"][top]


def bit_ranges(bits):
    """[7, 6, 5, 3, 0] as 7:5,3,0."""
    bits = sorted(set(bits), reverse=True)
    parts = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous - 1:
            previous = bit
            continue
        parts.append(str(start) if start == previous else f"{start}:{previous}")
        if bit is not None:
            start = previous = bit
    return ",".join(parts)


def register_name(name):
    return re.sub(r"\[\d+\]$", "", name.lstrip("\\"))


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.input_bits = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.input_bits[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if bit not in CONSTANT_BITS:
                            self.driver[bit] = (cell_name, pin, index)
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if bit not in CONSTANT_BITS:
                    self.names[bit].append((net.get("hide_name", 0), name, index, len(net["bits"])))

    def bit_name(self, bit):
        if bit in self.input_bits:
            return self.input_bits[bit]
        candidates = sorted(self.names.get(bit, []), key=lambda item: (item[0], -item[1].count("."), item[1]))
        if not candidates:
            return f"net {bit}"
        hidden, name, index, width = candidates[0]
        return name if width == 1 else f"{name}[{index}]"

    def through_buffers(self, bit):
        """The bit behind any chain of buffers."""
        for _ in range(64):
            if bit in CONSTANT_BITS or bit not in self.driver:
                return bit
            cell_name, pin, index = self.driver[bit]
            cell = self.cells[cell_name]
            if cell["type"] not in PASS_THROUGH:
                return bit
            inputs = cell["connections"]["A"]
            if index >= len(inputs):
                return bit
            bit = inputs[index]
        return bit

    def classify(self, bit):
        bit = self.through_buffers(bit)
        if bit in CONSTANT_BITS:
            return "tie", f"constant {bit}"
        if bit in self.driver:
            cell_name, pin, index = self.driver[bit]
            if FLOP.match(self.cells[cell_name]["type"]) and pin == "Q":
                return "register", register_name(self.bit_name(bit))
            return "logic", self.cone(bit)
        if bit in self.input_bits:
            return "logic", "input feed-through from " + register_name(self.bit_name(bit))
        return "logic", "undriven"

    def cone(self, bit):
        """Cell types and sources of the logic in front of a bit, up to flops, inputs and constants."""
        types = collections.Counter()
        sources = set()
        seen = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if bit in seen or bit in CONSTANT_BITS:
                continue
            seen.add(bit)
            if bit not in self.driver:
                sources.add(register_name(self.bit_name(bit)) + (" (input)" if bit in self.input_bits else " (undriven)"))
                continue
            cell_name, pin, index = self.driver[bit]
            cell = self.cells[cell_name]
            if FLOP.match(cell["type"]) and pin == "Q":
                sources.add(register_name(self.bit_name(bit)))
                continue
            types[cell["type"]] += 1
            directions = cell.get("port_directions", {})
            for input_pin, bits in cell["connections"].items():
                if directions.get(input_pin) == "input":
                    stack.extend(bits)
        cells = ", ".join(f"{kind} x{count}" if count > 1 else kind for kind, count in sorted(types.items()))
        return f"{cells or 'no cell'}; from {', '.join(sorted(sources)) or 'constants'}"


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--top")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--work", default=os.path.join("build", "owncheck", "port_registers"))
    args = parser.parse_args()

    top, files = args.top, args.files
    if not files:
        design_top, files = sources_from_design(root)
        files = [os.path.join(root, name) for name in files]
        top = top or design_top
    if not top:
        fail_to_run("--top is needed with a file list")
    os.makedirs(args.work, exist_ok=True)
    netlist = Netlist(run_yosys(top, files, args.work))

    # Port bits grouped by what drives them
    groups = collections.OrderedDict()
    outputs = 0
    for name, port in netlist.ports.items():
        if port["direction"] != "output":
            continue
        for index, bit in enumerate(port["bits"]):
            outputs += 1
            kind, detail = netlist.classify(bit)
            key = (name, kind, detail if kind != "register" else "")
            groups.setdefault(key, []).append(index)
    if outputs == 0:
        fail_to_run(f"{top} has no output port")

    counts = collections.Counter()
    label = {"register": "REG ", "tie": "TIE ", "logic": "FAIL"}
    for (name, kind, detail), indices in groups.items():
        counts[kind] += len(indices)
        width = len(netlist.ports[name]["bits"])
        bits = name if width == 1 and indices == [0] else f"{name}[{bit_ranges(indices)}]"
        print(f"{label[kind]} {bits}" + (f": {detail}" if detail else ""))

    print(f"{outputs} output bits of {top}: {counts['register']} from a register, {counts['tie']} tied, "
          f"{counts['logic']} through logic")
    if counts["logic"]:
        print("FAIL: outputs not driven straight from a register")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
