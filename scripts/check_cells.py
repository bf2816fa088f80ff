#!/usr/bin/env python3
"""Cell count and threshold-voltage mix of a mapped ASAP7 netlist or a placed database's cell list."""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(")
MACRO = re.compile(r"^\s*(fakeram\w*)\s+\S+\s*\(")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    parser.add_argument("--max-cells", type=int)
    parser.add_argument("--macros", type=int, required=True)
    args = parser.parse_args()

    flavours = collections.Counter()
    macros = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                if match.group(1).startswith(PHYSICAL):
                    continue
                flavours[match.group(2)] += 1
                continue
            if MACRO.match(line):
                macros += 1

    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL: no ASAP7 cell found in {args.netlist}")
        return 1
    slvt_pct = 100.0 * flavours["SL"] / cells
    print(f"cells {cells}  macros {macros}")
    for flavour in ("L", "R", "SL", "SRAM"):
        print(f"  {flavour:4s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / cells:5.1f}%")

    failures = []
    if slvt_pct > args.max_slvt_pct:
        failures.append(f"SLVT share {slvt_pct:.1f}% is over {args.max_slvt_pct}%")
    if args.max_cells is not None and cells > args.max_cells:
        failures.append(f"{cells} cells is over {args.max_cells}")
    if macros != args.macros:
        failures.append(f"{macros} macros where {args.macros} are planned")
    for failure in failures:
        print("FAIL:", failure)
    if not failures:
        print("PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
