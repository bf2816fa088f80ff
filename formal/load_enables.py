#!/usr/bin/env python3
"""Copy RTL files into a folder with every clock-gated register turned into a load-enable register."""

import argparse
import pathlib
import re
import sys

GATE = re.compile(r"hb_clock_gate\s+\w+\s*\((.*?)\);", re.S)
GATED_CLK = re.compile(r"\.gated_clk\((\w+)\)")
EDGE = re.compile(r"@\(posedge (\w+)\)")


def convert(text, name):
    gated = set()
    for instance in GATE.finditer(text):
        found = GATED_CLK.search(instance.group(1))
        if not found:
            sys.exit(f"load_enables: {name}: clock gate without a gated_clk connection")
        gated.add(found.group(1))

    used = set()

    def edge(match):
        clock = match.group(1)
        if clock == "clk":
            return match.group(0)
        if clock not in gated:
            sys.exit(f"load_enables: {name}: register on {clock}, which no clock gate drives")
        used.add(clock)
        return f"@(posedge clk) if ({clock})"

    text = EDGE.sub(edge, text)
    if used != gated:
        sys.exit(f"load_enables: {name}: gated clocks that clock no register: {sorted(gated - used)}")
    return text, len(gated)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for source in map(pathlib.Path, args.files):
        text, count = convert(source.read_text(), source.name)
        (output / source.name).write_text(text)
        print(f"load_enables: {source.name}: {count} gated clocks")


if __name__ == "__main__":
    main()
