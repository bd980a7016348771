"""LEF and settings readers for the abstract checks. Lengths are whole database units."""
import decimal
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


def database_units(word, units, path):
    """A length in database units; strict readers take no value off the database grid."""
    try:
        value = decimal.Decimal(word) * units
    except decimal.InvalidOperation:
        raise LefError(f"{path}: {word!r} is no number")
    if not value.is_finite() or value != value.to_integral_value():
        raise LefError(f"{path}: {word} um is off the database grid of 1/{units} um")
    return int(value)


def read_macro(path, name, strict=False):
    """Size, pins with direction and shapes, and obstructions of one macro.

    A strict read also takes CLASS, SYMMETRY, SITE, FOREIGN and each pin's USE, and fails on a length off
    the database grid, a RECT that is not four numbers, a repeated pin, an END that names the wrong pin and
    a macro without its END.
    """
    units = 1000
    macro = None
    scope = []
    layer = None
    closed = False

    def length(word):
        return database_units(word, units, path) if strict else round(float(word) * units)

    for words in statements(path):
        key = words[0]
        if key == "DATABASE" and words[1:2] == ["MICRONS"]:
            units = int(float(words[2]))
            if strict and (units <= 0 or float(words[2]) != units):
                raise LefError(f"{path}: database units {words[2]}")
        elif key == "MACRO" and words[1] == name:
            macro = {"size": None, "origin": (0, 0), "pins": {}, "obs": [],
                     "class": None, "symmetry": None, "sites": [], "foreigns": []}
            scope = ["MACRO"]
        elif macro is None or not scope:
            continue
        elif key == "END":
            if scope[-1] == "MACRO" and words[1:2] == [name]:
                closed = True
                break
            if strict and words[1:] != ([pin_name] if scope[-1] == "PIN" else []):
                raise LefError(f"{path}: {' '.join(words)!r} closes {scope[-1]}"
                               + (f" {pin_name}" if scope[-1] == "PIN" else ""))
            scope.pop()
            layer = None
        elif key == "SIZE":
            if strict and (len(words) != 4 or words[2] != "BY"):
                raise LefError(f"{path}: unread statement {' '.join(words)!r}")
            macro["size"] = (length(words[1]), length(words[3]))
        elif key == "ORIGIN":
            if strict and len(words) != 3:
                raise LefError(f"{path}: unread statement {' '.join(words)!r}")
            macro["origin"] = (length(words[1]), length(words[2]))
        elif key == "PIN":
            pin_name = words[1]
            if strict and pin_name in macro["pins"]:
                raise LefError(f"{path}: pin {pin_name} given twice")
            pin = macro["pins"].setdefault(pin_name, {"direction": None, "use": None, "shapes": []})
            scope.append("PIN")
        elif key == "DIRECTION" and scope[-1] == "PIN":
            pin["direction"] = " ".join(words[1:])
        elif key in ("PORT", "OBS"):
            scope.append(key)
        elif scope[-1] in ("PORT", "OBS"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                corners = words[3:] if words[1:2] == ["MASK"] else words[1:]
                if strict and (len(corners) != 4 or layer is None):
                    raise LefError(f"{path}: unread geometry {' '.join(words)!r} in {scope[-1]}")
                x0, y0, x1, y1 = [length(word) for word in corners][-4:]
                ox, oy = macro["origin"]
                shape = (layer, min(x0, x1) + ox, min(y0, y1) + oy, max(x0, x1) + ox, max(y0, y1) + oy)
                (pin["shapes"] if scope[-1] == "PORT" else macro["obs"]).append(shape)
            elif key not in GEOMETRY_SKIP:
                raise LefError(f"{path}: unread geometry {' '.join(words)!r} in {scope[-1]}")
        elif scope[-1] == "MACRO" and key in ("CLASS", "SYMMETRY"):
            macro[key.lower()] = " ".join(sorted(words[1:]) if key == "SYMMETRY" else words[1:])
        elif scope[-1] == "MACRO" and key in ("FOREIGN", "SITE"):
            macro[key.lower() + "s"].append(" ".join(words[1:]))
        elif scope[-1] == "MACRO" and key == "PROPERTY":
            continue
        elif scope[-1] == "PIN" and key == "USE":
            pin["use"] = " ".join(words[1:])
        elif scope[-1] == "PIN" and key in ("SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA",
                                           "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL", "PROPERTY"):
            continue
        else:
            raise LefError(f"{path}: unread statement {' '.join(words)!r}")
    if macro is None or macro["size"] is None:
        raise LefError(f"{path}: no macro {name} with a size")
    if strict and not closed:
        raise LefError(f"{path}: macro {name} has no END {name}")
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
