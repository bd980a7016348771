#!/usr/bin/env python3
"""A new LEF abstract of adp against the released one: what a top relies on must not differ.

usage: lef_same.py RELEASED_LEF NEW_LEF

Compared are the outline (SIZE, ORIGIN), CLASS, SYMMETRY, SITE and FOREIGN, the pin names, each pin's
DIRECTION, USE and PORT shapes, the M7 obstruction rectangles and the set of obstructed layers. Lengths are
compared in whole database units, so a shape that moves by one unit is a finding.
"""
import collections
import decimal
import math
import os
import sys

from lef import LefError, read_macro

RESERVE_LAYER = "M7"


def rescaled(macro, factor):
    """The macro's lengths in database units factor times finer."""
    def shape(item):
        return (item[0],) + tuple(value * factor for value in item[1:])

    return dict(macro,
                size=tuple(value * factor for value in macro["size"]),
                origin=tuple(value * factor for value in macro["origin"]),
                obs=[shape(item) for item in macro["obs"]],
                pins={name: dict(pin, shapes=[shape(item) for item in pin["shapes"]])
                      for name, pin in macro["pins"].items()})


def normal(text):
    """Words of a statement with numbers written alike (0 and 0.000)."""
    if text is None:
        return "none"
    words = []
    for word in text.split():
        try:
            words.append(str(decimal.Decimal(word).normalize()))
        except decimal.InvalidOperation:
            words.append(word)
    return " ".join(words)


class Compare:
    def __init__(self, units):
        self.units = units
        self.places = max(3, math.ceil(math.log10(units)))
        self.findings = []

    def um(self, value):
        return f"{value / self.units:.{self.places}f}"

    def box(self, shape):
        return "(" + " ".join(self.um(value) for value in shape[1:]) + ")"

    def shapes(self, label, old, new):
        """Findings for shapes in one list only; pairs of them are told as moves."""
        gone = sorted((collections.Counter(old) - collections.Counter(new)).elements())
        added = sorted((collections.Counter(new) - collections.Counter(old)).elements())
        if len(gone) == len(added):
            for before, after in zip(gone, added):
                if before[0] == after[0]:
                    self.findings.append(f"{label}: {before[0]} shape moved from {self.box(before)} to "
                                         f"{self.box(after)}")
                else:
                    self.findings.append(f"{label}: {before[0]} shape {self.box(before)} moved to "
                                         f"{after[0]} {self.box(after)}")
            return
        for shape in gone:
            self.findings.append(f"{label}: {shape[0]} shape {self.box(shape)} missing in the new LEF")
        for shape in added:
            self.findings.append(f"{label}: {shape[0]} shape {self.box(shape)} added in the new LEF")

    def macro(self, old, new):
        for key in ("size", "origin"):
            if old[key] != new[key]:
                self.findings.append(f"{key.upper()} {' x '.join(self.um(v) for v in old[key])} um released, "
                                     f"{' x '.join(self.um(v) for v in new[key])} um new")
        for key in ("class", "symmetry"):
            if normal(old[key]) != normal(new[key]):
                self.findings.append(f"{key.upper()} {normal(old[key])} released, {normal(new[key])} new")
        for key in ("sites", "foreigns"):
            if sorted(map(normal, old[key])) != sorted(map(normal, new[key])):
                self.findings.append(f"{key[:-1].upper()} {'; '.join(old[key]) or 'none'} released, "
                                     f"{'; '.join(new[key]) or 'none'} new")

    def pins(self, old, new):
        for name in sorted(old.keys() - new.keys()):
            self.findings.append(f"pin {name}: missing in the new LEF")
        for name in sorted(new.keys() - old.keys()):
            self.findings.append(f"pin {name}: added in the new LEF")
        for name in sorted(old.keys() & new.keys()):
            for key in ("direction", "use"):
                if old[name][key] != new[name][key]:
                    self.findings.append(f"pin {name}: {key.upper()} {old[name][key] or 'none'} released, "
                                         f"{new[name][key] or 'none'} new")
            self.shapes(f"pin {name}", old[name]["shapes"], new[name]["shapes"])

    def obstruction(self, old, new):
        old_layers = {shape[0] for shape in old}
        new_layers = {shape[0] for shape in new}
        for layer in sorted(old_layers - new_layers):
            self.findings.append(f"obstruction: no {layer} shape in the new LEF")
        for layer in sorted(new_layers - old_layers):
            self.findings.append(f"obstruction: {layer} obstructed in the new LEF alone")
        self.shapes("obstruction", [shape for shape in old if shape[0] == RESERVE_LAYER],
                    [shape for shape in new if shape[0] == RESERVE_LAYER])


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def read(path):
    if not os.path.isfile(path):
        raise LefError(f"{path}: missing")
    macro, units = read_macro(path, "adp", strict=True)
    empty = [name for name, pin in sorted(macro["pins"].items()) if not pin["shapes"]]
    if empty:
        raise LefError(f"{path}: pin {', '.join(empty)} without a shape")
    return macro, units


def check(released_path, new_path):
    (old, old_units), (new, new_units) = read(released_path), read(new_path)
    units = math.lcm(old_units, new_units)
    old, new = rescaled(old, units // old_units), rescaled(new, units // new_units)
    compare = Compare(units)
    compare.macro(old, new)
    compare.pins(old["pins"], new["pins"])
    compare.obstruction(old["obs"], new["obs"])

    shapes = sum(len(pin["shapes"]) for pin in old["pins"].values())
    reserve = sum(1 for shape in old["obs"] if shape[0] == RESERVE_LAYER)
    layers = len({shape[0] for shape in old["obs"]})
    if compare.findings:
        summary = (f"{counted(len(compare.findings), 'finding')} against the released abstract "
                   f"({counted(len(old['pins']), 'pin')}, {counted(shapes, 'pin shape')}, "
                   f"{counted(reserve, RESERVE_LAYER + ' obstruction rectangle')})")
    else:
        summary = (f"equal: outline {' x '.join(compare.um(v) for v in old['size'])} um, CLASS "
                   f"{normal(old['class'])}, {counted(len(old['pins']), 'pin')} with {counted(shapes, 'shape')}, "
                   f"{counted(reserve, RESERVE_LAYER + ' obstruction rectangle')}, "
                   f"{counted(layers, 'obstructed layer')}")
    return compare.findings, summary


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    try:
        findings, summary = check(*argv)
    except (LefError, OSError, ValueError, IndexError, UnicodeDecodeError) as error:
        findings, summary = [f"can't read: {error}"], "not compared"
    for finding in findings:
        print(finding)
    print(summary)
    print(f"{'FAIL' if findings else 'PASS'} lef_same")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
