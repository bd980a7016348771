#!/usr/bin/env python3
"""Prints the design description of a patched copy (build/eco/src) with its paths taken from the project's root.

usage: eco_design.py COPY [--clock PORT=NS ...]

--clock sets a clock's period and target, for a speed grade that signs off the same copy at another period.
"""
import json
import os
import sys


def main(argv):
    periods = {}
    words = list(argv)
    while "--clock" in words:
        at = words.index("--clock")
        if at + 1 >= len(words) or "=" not in words[at + 1]:
            sys.exit(__doc__)
        port, value = words[at + 1].split("=", 1)
        try:
            periods[port] = float(value)
        except ValueError:
            sys.exit(f"eco_design.py: --clock {words[at + 1]}: the period is no number")
        if periods[port] <= 0:
            sys.exit(f"eco_design.py: --clock {words[at + 1]}: the period must be positive")
        del words[at:at + 2]
    if len(words) != 1:
        sys.exit(__doc__)
    copy = words[0].rstrip("/")
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        full = os.path.join(copy, path)
        if not os.path.exists(full):
            sys.exit(f"eco_design.py: {full} does not exist")
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    for port, period in periods.items():
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if not clocks:
            sys.exit(f"eco_design.py: --clock {port}: the design has no such clock")
        for clock in clocks:
            clock["period_ns"] = period
            clock["target_ns"] = period
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main(sys.argv[1:])
