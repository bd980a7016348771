#!/usr/bin/env python3
"""Share of SLVT cells (names ending _SL) among the standard cells of a netlist, at most 35%.

usage: slvt_share.py NETLIST

Taps, fillers and decaps are no logic and are not counted, nor are the memories.
"""
import collections
import re
import sys

from netlist import Netlist, NetlistError

LIMIT_PERCENT = 35.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main(argv):
    if len(argv) != 1:
        sys.exit(__doc__)
    try:
        netlist = Netlist(argv[0])
    except (NetlistError, OSError) as error:
        print(f"can't read the netlist: {error}")
        print("FAIL slvt_share")
        return 1
    flavours = collections.Counter()
    for cell, _, _ in netlist.instances:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if match and not cell.startswith(PHYSICAL):
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    if not total:
        print(f"{argv[0]}: no standard cell")
        print("FAIL slvt_share")
        return 1
    share = 100 * flavours["SL"] / total
    print(f"{total} standard cells: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} ({share:.1f}%)")
    if share > LIMIT_PERCENT:
        print(f"SLVT cells are {share:.1f}% of the standard cells, over {LIMIT_PERCENT:g}%")
        print("FAIL slvt_share")
        return 1
    print("PASS slvt_share")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
