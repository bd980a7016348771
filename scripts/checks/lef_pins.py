#!/usr/bin/env python3
"""Chain pins of the adp LEF abstract: every west pin has its east partner at the same height.

usage: lef_pins.py LEF

Each west pin (est_in_*, pred_in_*) must touch the west edge and its partner (est_out_*, pred_out_*)
the east edge, on the same layer, at the same offset from the bottom edge, with the same shape, on a
track of a horizontal layer.
"""
import os
import sys

from lef import LefError, read_layers, read_macro, read_tracks, settings

# Chain ports of the interface: name and width
CHAIN_PORTS = [("valid", 1), ("data", 64), ("side", 20)]


def bits(prefix):
    return [f"{prefix}_{name}" if width == 1 else f"{prefix}_{name}[{bit}]"
            for name, width in CHAIN_PORTS for bit in range(width)]


def check(lef_path):
    tech_lef, tracks_script = settings()
    macro, units = read_macro(lef_path, "adp")
    layers = read_layers(tech_lef, units)
    tracks = read_tracks(tracks_script, units)
    width = macro["size"][0]
    pins = macro["pins"]
    findings = []

    expected = set()
    for group in ("est", "pred"):
        for west in bits(f"{group}_in"):
            east = west.replace("_in_", "_out_")
            expected.update((west, east))
            missing = [name for name in (west, east) if not pins.get(name, {}).get("shapes")]
            if missing:
                findings.append(f"{' and '.join(missing)}: no pin shape in the abstract")
                continue
            west_shapes, east_shapes = pins[west]["shapes"], pins[east]["shapes"]
            if min(shape[1] for shape in west_shapes) != 0:
                findings.append(f"{west}: not on the west edge")
            if max(shape[3] for shape in east_shapes) != width:
                findings.append(f"{east}: not on the east edge")
            outline = sorted((layer, y0, y1, x1 - x0) for layer, x0, y0, x1, y1 in west_shapes)
            if outline != sorted((layer, y0, y1, x1 - x0) for layer, x0, y0, x1, y1 in east_shapes):
                findings.append(f"{west} and {east}: differ in layer, height or shape "
                                f"({west_shapes} against {east_shapes})")
                continue
            for layer, y0, y1, _ in outline:
                if layers.get(layer, {}).get("direction") != "HORIZONTAL" or layer not in tracks:
                    findings.append(f"{west}: on {layer}, no horizontal layer with tracks")
                elif ((y0 + y1) // 2 - tracks[layer][2]) % tracks[layer][3] or (y0 + y1) % 2:
                    findings.append(f"{west} and {east}: centre {(y0 + y1) / 2 / units:.3f} um is off the "
                                    f"{layer} tracks")
    for name in sorted(pins):
        if name.startswith(("est_in_", "est_out_", "pred_in_", "pred_out_")) and name not in expected:
            findings.append(f"{name}: a chain pin that the interface doesn't have")
    return findings


def main(argv):
    if len(argv) != 1:
        sys.exit(__doc__)
    try:
        if not os.path.isfile(argv[0]):
            raise LefError(f"{argv[0]}: missing")
        findings = check(argv[0])
    except (LefError, OSError, ValueError, IndexError) as error:
        findings = [f"can't read: {error}"]
    for finding in findings:
        print(finding)
    if not findings:
        print("170 west chain pins, each matched by its east partner")
    print(f"{'FAIL' if findings else 'PASS'} lef_pins")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
