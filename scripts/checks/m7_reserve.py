#!/usr/bin/env python3
"""Reserved M7 tracks in the adp LEF abstract, and their grid across eight abutted copies.

usage: m7_reserve.py [--reserved open|obstructed] LEF

The reserved tracks are every m7_reserved_every-th M7 track from the die's west edge, at m7_offset and
m7_pitch, as flow/settings.tcl sets them. With --reserved open (the default) they belong to the top:
no M7 obstruction may come within a wire's half width and the spacing of a reserved track, the next
copy's first one included, while every other M7 track is obstructed from the bottom edge to the top.
With --reserved obstructed, each reserved track must itself lie under obstruction over the full
height. Abutted copies keep the tracks on one grid when the width is a whole number of periods.
"""
import argparse
import sys

from lef import LefError, read_layers, read_macro, settings

COPIES = 8


def covered(rects, low, high, height):
    """Whether rects that span low..high in x cover 0..height in y."""
    reach = 0
    for y0, y1 in sorted((y0, y1) for x0, y0, x1, y1 in rects if x0 <= low and x1 >= high):
        if y0 > reach:
            return False
        reach = max(reach, y1)
    return reach >= height


def check(lef_path, reserved):
    tech_lef, _, offset, pitch, every = settings("m7_offset", "m7_pitch", "m7_reserved_every")
    macro, units = read_macro(lef_path, "adp")
    m7 = read_layers(tech_lef, units)["M7"]
    half, spacing = m7["width"] // 2, m7["spacing"]
    offset, pitch, every = round(float(offset) * units), round(float(pitch) * units), int(every)
    width, height = macro["size"]
    rects = [shape[1:] for shape in macro["obs"] if shape[0] == "M7"]
    tracks = list(range(offset, width, pitch))
    findings = []

    for index, x in enumerate(tracks):
        where = f"M7 track at x {x / units:.3f} um"
        if index % every == 0 and reserved == "obstructed":
            if not covered(rects, x - half, x + half, height):
                findings.append(f"reserved {where}: not obstructed over the full height")
        elif index % every == 0:
            if any(x0 < x + half + spacing and x1 > x - half - spacing for x0, _, x1, _ in rects):
                findings.append(f"reserved {where}: obstruction within its wire and spacing")
        elif reserved == "open" and not covered(rects, x - half, x + half, height):
            findings.append(f"own {where}: not obstructed over the full height")
    # The next copy's first reserved track also needs its spacing on this side of the boundary
    if reserved == "open" and any(x1 > width + offset - half - spacing for _, _, x1, _ in rects):
        findings.append("obstruction within the spacing of the next copy's first reserved M7 track")
    if not findings and reserved == "open":
        print(f"{len(tracks[::every])} reserved M7 tracks open and {len(tracks) - len(tracks[::every])} own tracks "
              f"obstructed over the full height of {height / units:g} um")
    elif not findings:
        print(f"{len(tracks[::every])} reserved M7 tracks obstructed over the full height of {height / units:g} um")

    # Copy k stands k widths east of the first; its tracks must continue the first copy's grid
    period = pitch * every
    row = [copy * width + x for copy in range(COPIES) for x in tracks[::every]]
    gaps = {b - a for a, b in zip(row, row[1:])}
    if width % period or gaps != {period}:
        findings.append(f"width {width / units:g} um is not a whole number of {period / units:g} um periods: "
                        f"reserved tracks of abutted copies are {sorted(gap / units for gap in gaps)} um apart")
    else:
        print(f"{COPIES} abutted copies: {len(row)} reserved tracks, every {period / units:g} um")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reserved", choices=("open", "obstructed"), default="open")
    parser.add_argument("lef")
    args = parser.parse_args()
    try:
        findings = check(args.lef, args.reserved)
    except (LefError, OSError, ValueError, KeyError, TypeError) as error:
        findings = [f"can't read: {error}"]
    for finding in findings:
        print(finding)
    print(f"{'FAIL' if findings else 'PASS'} m7_reserve")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
