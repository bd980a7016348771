#!/usr/bin/env python3
"""Gives the block's LEF abstract its M7 obstruction: one rectangle over the whole outline, the reserved
tracks included, as the specification asks (Foshan-ADP integration notes, Abutment and Hand-off views).
The layout holds no metal on the reserved tracks; the top places its buses there as pre-routed wires.

usage: lef_abstract.py RAW.lef OUT.lef
"""
import argparse
import re
import sys


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("raw")
    parser.add_argument("out")
    options = parser.parse_args(argv)
    text = open(options.raw).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        print(f"FAIL: {options.raw} has no SIZE")
        return 1
    die_width, die_height = float(size.group(1)), float(size.group(2))
    obstruction = re.search(r"^(\s*)LAYER M7 ;\n((?:\s*RECT[^;]*;\n)+)", text[text.index("  OBS"):], re.M)
    if not obstruction:
        print(f"FAIL: {options.raw} has no M7 obstruction to replace")
        return 1

    strip = f"{obstruction.group(1)}  RECT  0 0 {die_width:g} {die_height:g} ;\n"
    start = text.index("  OBS") + obstruction.start(2)
    end = text.index("  OBS") + obstruction.end(2)
    text = text[:start] + strip + text[end:]
    text = re.sub(r"(generated-by: [^\n]*?\(flow/views\.tcl)", r"\1, scripts/lef_abstract.py", text, count=1)
    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"{options.out}: M7 obstruction over the whole outline of {die_width:g} x {die_height:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
