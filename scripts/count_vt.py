#!/usr/bin/env python3
"""Count ASAP7 standard-cell instances by Vt flavour in a netlist or a GDS."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = ("R", "L", "SL", "SRAM")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def netlist_counts(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instance = re.compile(r"(?m)^\s*(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\s+(\\\S+|\w+)\s*\(")
    return Counter(match.group(1) for match in instance.finditer(text))


def gds_counts(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: expected one top cell, found {len(tops)}")
    below = {}

    # Standard cells end the descent; everything else is expanded with its multiplicity
    def count(cell_index):
        if cell_index in below:
            return below[cell_index]
        found = Counter()
        for inst in layout.cell(cell_index).each_inst():
            child = layout.cell(inst.cell_index)
            copies = inst.size()
            if CELL.match(child.name):
                found[child.name] += copies
            else:
                for name, number in count(inst.cell_index).items():
                    found[name] += number * copies
        below[cell_index] = found
        return found

    return count(tops[0].cell_index())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level Verilog or GDS")
    parser.add_argument("--min-rvt", type=float, default=None,
                        help="fail below this RVT share, in percent")
    args = parser.parse_args()

    if args.design.endswith((".gds", ".gds.gz", ".gds2")):
        cells = gds_counts(args.design)
    else:
        cells = netlist_counts(args.design)

    by_flavour = Counter()
    physical = 0
    for name, number in cells.items():
        base, flavour = CELL.match(name).groups()
        if base.startswith(PHYSICAL):
            physical += number
        else:
            by_flavour[flavour] += number

    total = sum(by_flavour.values())
    if total == 0:
        print(f"{args.design}: no ASAP7 standard cell found")
        return 1
    rvt = 100.0 * by_flavour["R"] / total
    print(f"design          {args.design}")
    for flavour in FLAVOURS:
        print(f"{flavour:<15} {by_flavour[flavour]}")
    print(f"standard cells  {total}")
    print(f"physical cells  {physical} (tap, fill and decap, not counted)")
    print(f"RVT share       {rvt:.1f}%")

    status = 0
    if by_flavour["SL"]:
        print(f"FAIL: {by_flavour['SL']} SLVT instances")
        status = 1
    if args.min_rvt is not None and rvt < args.min_rvt:
        print(f"FAIL: RVT share under {args.min_rvt}%")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
