#!/usr/bin/env python3
"""Gives the block's LEF abstract its M7 obstruction: strips over the block's own tracks, with every
reserved track and its spacing left open for the top.

usage: lef_abstract.py --settings flow/settings.tcl RAW.lef OUT.lef
"""
import argparse
import re
import subprocess
import sys


def settings(path):
    script = (f"source {path}; puts [list $m7_offset $m7_pitch $m7_reserved_every [lindex [kit_lefs] 0]]")
    words = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.split()
    return float(words[0]), float(words[1]), int(words[2]), words[3]


def layer_rule(tech, layer, key):
    text = open(tech).read()
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.S | re.M).group(1)
    return float(re.search(rf"^\s*{key}\s+([\d.]+)\s*;", block, re.M).group(1))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("raw")
    parser.add_argument("out")
    options = parser.parse_args(argv)
    offset, pitch, every, tech = settings(options.settings)
    width, spacing = layer_rule(tech, "M7", "WIDTH"), layer_rule(tech, "M7", "SPACING")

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

    # One strip between each pair of reserved tracks, from the spacing past the first to the spacing
    # short of the next
    strips = []
    track = offset
    while track < die_width:
        left = track + width / 2 + spacing
        right = min(track + every * pitch - width / 2 - spacing, die_width)
        if right > left:
            strips.append(f"{obstruction.group(1)}  RECT  {left:.3f} 0 {right:.3f} {die_height:g} ;\n")
        track += every * pitch
    start = text.index("  OBS") + obstruction.start(2)
    end = text.index("  OBS") + obstruction.end(2)
    text = text[:start] + "".join(strips) + text[end:]
    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"{options.out}: M7 obstruction in {len(strips)} strips over the block's tracks, "
          f"reserved tracks every {every * pitch:.3f} um from {offset:.3f} um left open")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
