#!/usr/bin/env python3
"""Cells of a flat netlist by top-level instance, and the share of each threshold voltage.

usage: unit_cells.py NETLIST [--slvt-max PERCENT]

Exits 1 if SLVT cells pass the given share, or if the netlist holds no cell.
"""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def main(argv):
    if not argv:
        sys.exit(__doc__)
    netlist, limit = argv[0], None
    if len(argv) == 3 and argv[1] == "--slvt-max":
        limit = float(argv[2])
    units = collections.Counter()
    flops = collections.Counter()
    vts = collections.Counter()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            unit = name.split(".", 1)[0] if "." in name else "(top)"
            units[unit] += 1
            if cell.startswith(("DFF", "SDF")):
                flops[unit] += 1
            vt = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
            vts[vt.group(1) if vt else "macro"] += 1
    total = sum(units.values())
    if not total:
        print(f"{netlist}: no cells")
        return 1
    print(f"{'unit':<16}{'cells':>8}{'flops':>8}{'share':>8}")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit:<16}{count:>8}{flops[unit]:>8}{100 * count / total:>7.1f}%")
    print(f"{'total':<16}{total:>8}{sum(flops.values()):>8}")
    print()
    for vt in ("L", "R", "SL", "macro"):
        print(f"Vt {vt:<6}{vts[vt]:>8}{100 * vts[vt] / total:>7.1f}%")
    share = 100 * vts["SL"] / total
    if limit is not None and share > limit:
        print(f"FAIL: SLVT cells are {share:.1f}% of all, over {limit:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
