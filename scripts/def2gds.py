#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's cell layouts merged in, by KLayout.

usage: def2gds.py --def FINAL.def --tech KIT.lyt --lef L1.lef ... --cells C1.gds ... --allow-empty REGEX --out FINAL.gds

Cells without a layout fail the run unless their name matches --allow-empty. Pin shapes of the top cell are
copied from the pin datatype to the drawn one, since the KLayout deck reads drawn metal alone.
"""
import argparse
import re
import sys

import klayout.db as db

DRAWN = 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^$")
    parser.add_argument("--out", required=True)
    options = parser.parse_args(argv)

    # The technology's reader options give the layer map; LEF paths are given whole, since the
    # technology's own count from the DEF's folder
    technology = db.Technology()
    technology.load(options.tech)
    load = technology.load_layout_options
    load.lefdef_config.lef_files = options.lef
    load.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(options.layout, load)
    top = layout.top_cell()
    pin_datatype = load.lefdef_config.pins_datatype

    # Masters lose the LEF's shapes and take the kit's layouts; via cells stay
    names = set()
    for path in options.lef:
        with open(path) as handle:
            names |= set(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    masters = {index for index in top.called_cells() if layout.cell(index).name in names}
    for index in masters:
        layout.cell(index).clear_shapes()
    for path in options.cells:
        layout.read(path)

    # Library cells that the design doesn't use, and any other top, go
    keep = {top.cell_index()} | set(top.called_cells())
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep])

    allowed = re.compile(options.allow_empty)
    empty = sorted(layout.cell(index).name for index in masters
                   if layout.cell(index).is_empty() and not layout.cell(index).child_instances())
    missing = [name for name in empty if not allowed.match(name)]
    if missing:
        print(f"FAIL: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
        return 1
    if empty:
        print(f"cells without a layout, allowed: {' '.join(empty)}")

    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == pin_datatype:
            drawn = layout.layer(info.layer, DRAWN)
            top.shapes(drawn).insert(top.shapes(index))
            copied += top.shapes(index).size()
    print(f"{copied} pin shapes copied to datatype {DRAWN}")

    layout.write(options.out)
    print(f"wrote {options.out}: {len(keep)} cells, top {top.name}, unit {layout.dbu} um")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
