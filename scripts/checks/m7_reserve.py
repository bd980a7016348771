#!/usr/bin/env python3
"""Reserved M7 tracks: drawn as obstruction in the adp LEF abstract, free of metal in the layout, and on
one grid across eight abutted copies.

usage: m7_reserve.py LEF [--gds GDS]

The reserved tracks are every m7_reserved_every-th M7 track from the die's west edge, at m7_offset and
m7_pitch, as flow/settings.tcl sets them. In the abstract every M7 track, reserved or the block's own,
must lie under obstruction over the full height. In the layout (GDS, M7 on layer 70/0) no shape may
come within a wire's half width and the spacing of a reserved track, so that a wire of the top fits on
it. Abutted copies keep the tracks on one grid when the width is a whole number of periods.
"""
import argparse
import sys

from lef import LefError, read_layers, read_macro, settings

COPIES = 8
M7_GDS = (70, 0)
SHOWN = 10


def covered(rects, low, high, height):
    """Whether rects that span low..high in x cover 0..height in y."""
    reach = 0
    for y0, y1 in sorted((y0, y1) for x0, y0, x1, y1 in rects if x0 <= low and x1 >= high):
        if y0 > reach:
            return False
        reach = max(reach, y1)
    return reach >= height


def layout_findings(gds_path, reserved, half, spacing, units):
    """M7 shapes of the flattened layout that reach into a reserved track's wire or spacing."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds_path)
    if len(layout.top_cells()) != 1:
        return [f"{gds_path}: {len(layout.top_cells())} top cells, one expected"]
    top = layout.top_cell()
    scale = layout.dbu * units
    metal = kdb.Region(top.begin_shapes_rec(layout.layer(*M7_GDS)))
    if metal.is_empty():
        return [f"{gds_path}: no M7 shape at all on {M7_GDS[0]}/{M7_GDS[1]}"]
    height = top.bbox().height()
    keep = round((half + spacing) / scale)
    corridors = kdb.Region()
    for x in reserved:
        centre = round(x / scale)
        corridors.insert(kdb.Box(centre - keep + 1, top.bbox().bottom, centre + keep - 1, top.bbox().top))
    findings = []
    clashes = list((metal & corridors).each())
    for polygon in clashes[:SHOWN]:
        box = polygon.bbox()
        findings.append(f"layout M7 metal in a reserved track's wire or spacing: ({box.left * layout.dbu:.3f}, "
                        f"{box.bottom * layout.dbu:.3f}) to ({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) um")
    if len(clashes) > SHOWN:
        findings.append(f"{len(clashes) - SHOWN} more layout M7 shapes in reserved tracks")
    if not findings:
        print(f"layout: {metal.count()} M7 shapes, none within a reserved track's wire and spacing over "
              f"{height * layout.dbu:g} um")
    return findings


def check(lef_path, gds_path):
    tech_lef, _, offset, pitch, every = settings("m7_offset", "m7_pitch", "m7_reserved_every")
    macro, units = read_macro(lef_path, "adp")
    m7 = read_layers(tech_lef, units)["M7"]
    half, spacing = m7["width"] // 2, m7["spacing"]
    offset, pitch, every = round(float(offset) * units), round(float(pitch) * units), int(every)
    width, height = macro["size"]
    rects = [shape[1:] for shape in macro["obs"] if shape[0] == "M7"]
    tracks = list(range(offset, width, pitch))
    reserved = tracks[::every]
    findings = []

    for index, x in enumerate(tracks):
        if not covered(rects, x - half, x + half, height):
            kind = "reserved" if index % every == 0 else "own"
            findings.append(f"{kind} M7 track at x {x / units:.3f} um: not obstructed over the full height")
    if not findings:
        print(f"abstract: {len(reserved)} reserved and {len(tracks) - len(reserved)} own M7 tracks obstructed "
              f"over the full height of {height / units:g} um")

    # Copy k stands k widths east of the first; its tracks must continue the first copy's grid
    period = pitch * every
    row = [copy * width + x for copy in range(COPIES) for x in reserved]
    gaps = {b - a for a, b in zip(row, row[1:])}
    if width % period or gaps != {period}:
        findings.append(f"width {width / units:g} um is not a whole number of {period / units:g} um periods: "
                        f"reserved tracks of abutted copies are {sorted(gap / units for gap in gaps)} um apart")
    else:
        print(f"{COPIES} abutted copies: {len(row)} reserved tracks, every {period / units:g} um")

    if gds_path:
        findings += layout_findings(gds_path, reserved, half, spacing, units)
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--gds", help="layout whose M7 must leave the reserved tracks free")
    args = parser.parse_args()
    try:
        findings = check(args.lef, args.gds)
    except (LefError, OSError, RuntimeError, ValueError, KeyError, TypeError, ImportError) as error:
        findings = [f"can't read: {error}"]
    for finding in findings:
        print(finding)
    print(f"{'FAIL' if findings else 'PASS'} m7_reserve")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
