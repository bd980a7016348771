"""LEF and settings readers for the abstract checks. Lengths are whole database units."""
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GEOMETRY_SKIP = {"WIDTH", "SPACING", "DESIGNRULEWIDTH", "CLASS", "EXCEPTPGNET"}


class LefError(Exception):
    pass


def statements(path):
    """The file's statements as word lists; END lines stand alone."""
    with open(path) as handle:
        text = re.sub(r'"[^"]*"', '""', re.sub(r"#[^\n]*", "", handle.read()))
    found = []
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["END"]:
            found.append(words)
        elif words:
            found.extend(part.split() for part in " ".join(words).split(";") if part.strip())
    return found


def read_macro(path, name):
    """Size, pins with direction and shapes, and obstructions of one macro."""
    units = 1000
    macro = None
    scope = []
    layer = None
    for words in statements(path):
        key = words[0]
        if key == "DATABASE" and words[1:2] == ["MICRONS"]:
            units = int(float(words[2]))
        elif key == "MACRO" and words[1] == name:
            macro = {"size": None, "origin": (0, 0), "pins": {}, "obs": []}
            scope = ["MACRO"]
        elif macro is None or not scope:
            continue
        elif key == "END":
            if scope[-1] == "MACRO" and words[1:2] == [name]:
                break
            scope.pop()
            layer = None
        elif key == "SIZE":
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif key == "ORIGIN":
            macro["origin"] = (round(float(words[1]) * units), round(float(words[2]) * units))
        elif key == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": None, "shapes": []})
            scope.append("PIN")
        elif key == "DIRECTION" and scope[-1] == "PIN":
            pin["direction"] = words[1]
        elif key in ("PORT", "OBS"):
            scope.append(key)
        elif scope[-1] in ("PORT", "OBS"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [round(float(word) * units) for word in words[1:] if word != "MASK"][-4:]
                x0, y0, x1, y1 = numbers
                ox, oy = macro["origin"]
                shape = (layer, min(x0, x1) + ox, min(y0, y1) + oy, max(x0, x1) + ox, max(y0, y1) + oy)
                (pin["shapes"] if scope[-1] == "PORT" else macro["obs"]).append(shape)
            elif key not in GEOMETRY_SKIP:
                raise LefError(f"{path}: unread geometry {' '.join(words)!r} in {scope[-1]}")
        elif scope[-1] == "MACRO" and key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"):
            continue
        elif scope[-1] == "PIN" and key in ("USE", "SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA",
                                           "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL", "PROPERTY"):
            continue
        else:
            raise LefError(f"{path}: unread statement {' '.join(words)!r}")
    if macro is None or macro["size"] is None:
        raise LefError(f"{path}: no macro {name} with a size")
    return macro, units


def read_layers(path, units):
    """Direction, width and least spacing of each routing layer of the technology LEF.

    Rows of a spacing table also start with WIDTH, but with two or more numbers.
    """
    layers = {}
    layer = None
    for words in statements(path):
        if words[0] == "LAYER" and len(words) == 2:
            layer = layers.setdefault(words[1], {"direction": None, "width": None, "spacing": None})
        elif words[0] == "END":
            layer = None
        elif layer is not None and words[0] == "DIRECTION":
            layer["direction"] = words[1]
        elif layer is not None and words[0] in ("WIDTH", "SPACING") and len(words) == 2:
            key = words[0].lower()
            if layer[key] is None:
                layer[key] = round(float(words[1]) * units)
    return layers


def read_tracks(path, units):
    """Offsets and pitches (x offset, x pitch, y offset, y pitch) of the kit's track grid by layer."""
    tracks = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*make_tracks\s+(\w+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                             r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", line)
            if match:
                tracks[match.group(1)] = tuple(round(float(value) * units) for value in match.groups()[1:])
    if not tracks:
        raise LefError(f"{path}: no make_tracks line")
    return tracks


def settings(*names):
    """Values of flow/settings.tcl, and the kit's technology LEF and track script."""
    script = ("source flow/settings.tcl; puts [list [lindex [kit_lefs] 0] $kit_dir/openRoad/make_tracks.tcl "
              + " ".join(f"${name}" for name in names) + "]")
    try:
        result = subprocess.run(["tclsh"], input=script, cwd=ROOT, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise LefError(f"flow/settings.tcl: {error}")
    if result.returncode != 0:
        raise LefError(f"flow/settings.tcl: {result.stderr.strip()}")
    return result.stdout.split()
