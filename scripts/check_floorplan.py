#!/usr/bin/env python3
"""Holds a floorplan and its placement to the floorplan and scan targets of adp.

usage: check_floorplan.py --settings flow/settings.tcl [--settings VARIANT.tcl] --lef "LEF..."
                          [--floorplan DEF] [--placed DEF]
                          [--only GROUP,...]

Groups: outline, utilization, macros, keepouts, pins, chains, layers. Each needs the DEF named in
its row of GROUPS. Prints one line a finding and exits 1 on any, or if a group can't run.
"""
import argparse
import collections
import math
import re
import sys

GROUPS = {
    "outline": "floorplan",
    "utilization": "floorplan",
    "macros": "placed",
    "keepouts": "placed",
    "pins": "placed",
    "chains": "placed",
    "layers": "placed",
}
NORTH_PORTS = ("clk", "rst_n", "apb_", "scan_")
CHAIN_PORTS = ("est_", "pred_")
M4_PITCH = 0.048
EPS = 1e-6


def read_settings(path):
    """The plain 'set name value' lines of a Tcl settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                value = match.group(2).strip("{}").split()
                settings[match.group(1)] = value[0] if len(value) == 1 else value
    return settings


def number(settings, name):
    return float(settings[name])


def read_lef(paths):
    """Masters: size, class and pins by name; layers' pitch and width."""
    masters, layers = {}, {}
    for path in paths:
        master = name = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    master = masters.setdefault(name, {"size": (0, 0), "class": "", "pins": set()})
                elif master is None and words[0] == "LAYER" and len(words) == 2:
                    layer = layers.setdefault(words[1], {})
                elif master is not None and words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif master is not None and words[0] == "CLASS":
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif master is not None and words[0] == "PIN":
                    master["pins"].add(words[1])
                elif master is not None and words[0] == "END" and words[1:2] == [name]:
                    master = name = None
                elif layer is not None and words[0] in ("PITCH", "WIDTH") and words[0].lower() not in layer:
                    layer[words[0].lower()] = float(words[1])
                elif layer is not None and words[0] == "END":
                    layer = None
    return masters, layers


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["tracks"] = collections.defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        design["tracks"][layer, axis].append((int(start) / scale, int(count), int(step) / scale))
    design["components"] = {}
    for line in statements(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+)(.*)", line, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["pins"] = {}
    for line in statements(section(text, "PINS")):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)", line, re.S)
        if not match or "+ SPECIAL" in match.group(3):
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(3))
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        direction = re.search(r"\+ DIRECTION (\w+)", match.group(3))
        pin = {"net": match.group(2).replace("\\", ""), "direction": direction.group(1) if direction else ""}
        if layer and place:
            x0, y0, x1, y1 = (int(value) / scale for value in layer.groups()[1:])
            cx, cy = int(place.group(2)) / scale, int(place.group(3)) / scale
            pin.update(layer=layer.group(1), box=(cx + x0, cy + y0, cx + x1, cy + y1))
        design["pins"][match.group(1).replace("\\", "")] = pin
    design["nets"] = {}
    for line in statements(section(text, "NETS")):
        match = re.match(r"- (\S+)(.*)", line, re.S)
        if not match:
            continue
        terms = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        design["nets"][match.group(1).replace("\\", "")] = terms
    design["blockages"] = []
    for line in statements(section(text, "BLOCKAGES")):
        layer = re.search(r"LAYER (\w+)", line)
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
            box = tuple(int(value) / scale for value in rect)
            design["blockages"].append(("routing" if layer else "placement", layer.group(1) if layer else None, box))
    design["straps"] = []
    for line in statements(section(text, "SPECIALNETS")):
        net = re.match(r"- (\S+)", line)
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\*|-?\d+) (-?\*|-?\d+) \)", line):
            if int(width) == 0:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design["straps"].append((net.group(1) if net else "", layer, int(width) / scale,
                                     (int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale)))
    return design


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - EPS and b[0] < a[2] - EPS and a[1] < b[3] - EPS and b[1] < a[3] - EPS


class Checker:
    def __init__(self, settings, masters, layers):
        self.settings, self.masters, self.layers = settings, masters, layers
        self.findings = []

    def fail(self, group, text):
        self.findings.append(f"{group}: {text}")

    def core(self, design):
        margin = number(self.settings, "fp_core_margin")
        x0, y0, x1, y1 = design["die"]
        return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    def macros(self, design):
        return {name: component for name, component in design["components"].items()
                if self.masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}

    def outline(self, design):
        x0, y0, x1, y1 = design["die"]
        width, height = x1 - x0, y1 - y0
        step = number(self.settings, "fp_width_step")
        aspect = number(self.settings, "fp_aspect")
        if abs(width / step - round(width / step)) > 1e-6:
            self.fail("outline", f"die width {width:.3f} um is no multiple of {step} um")
        if abs(height / width - aspect) > 0.01:
            self.fail("outline", f"die is {height / width:.3f} times as tall as wide, not {aspect}")

    def utilization(self, design):
        x0, y0, x1, y1 = self.core(design)
        area = 0.0
        for component in design["components"].values():
            width, height = self.masters[component["master"]]["size"]
            area += width * height
        share = area / ((x1 - x0) * (y1 - y0))
        target = number(self.settings, "fp_utilization")
        print(f"utilization: {100 * share:.1f}% of the core, cells, taps and macros")
        if not target - 0.03 <= share <= target + 0.005:
            self.fail("utilization", f"{100 * share:.1f}% of the core, for a target of {100 * target:.0f}%")

    def macros_check(self, design):
        core = self.core(design)
        middle = (core[0] + core[2]) / 2
        macros = self.macros(design)
        if not macros:
            self.fail("macros", "no macro")
        for name, component in sorted(macros.items()):
            orient = component["orient"]
            box = box_of(component, self.masters)
            if orient not in ("N", "FN"):
                self.fail("macros", f"{name} is turned {orient}: only R0 (N) or MY (FN)")
                continue
            centre = (box[0] + box[2]) / 2
            if orient == "N" and centre < middle or orient == "FN" and centre > middle:
                side = "west" if centre < middle else "east"
                self.fail("macros", f"{name} on the {side} side faces away from the logic ({orient})")
            # The floorplan lifts a macro by less than one M4 track so that its pins lie on the tracks, which
            # the router needs; that still counts as flush, and no row fits in the gap
            flush = [abs(box[0] - core[0]) < EPS, abs(box[2] - core[2]) < EPS,
                     abs(box[1] - core[1]) < M4_PITCH, abs(box[3] - core[3]) < M4_PITCH]
            if not any(flush):
                self.fail("macros", f"{name} is not flush with a core edge")

    def keepouts(self, design):
        halo_x, halo_y = (float(value) for value in self.settings["fp_row_halo"])
        channel = number(self.settings, "fp_channel_min")
        core = self.core(design)
        boxes = [box_of(component, self.masters) for component in self.macros(design).values()]
        keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes]
        edges = [(core[0] - 1, core[1], core[0], core[3]), (core[2], core[1], core[2] + 1, core[3])]
        channels = []
        for first in boxes + edges:
            for second in boxes + edges:
                low, high = max(first[1], second[1]), min(first[3], second[3])
                gap = second[0] - first[2]
                if high > low and EPS < gap < channel:
                    channels.append((first[2], low, second[0], high))
        blockages = [box for kind, _, box in design["blockages"] if kind == "placement"]
        for box in channels:
            if not any(blockage[0] <= box[0] + EPS and blockage[2] >= box[2] - EPS and
                       blockage[1] <= box[1] + EPS and blockage[3] >= box[3] - EPS for blockage in blockages):
                self.fail("keepouts", f"channel of {box[2] - box[0]:.2f} um at x {box[0]:.2f} "
                                      "has no placement blockage")
        inside = collections.Counter()
        for name, component in design["components"].items():
            master = self.masters.get(component["master"])
            if master is None or not master["class"].startswith("CORE") or component["at"] is None:
                continue
            cell = box_of(component, self.masters)
            for keepout in keepouts + channels:
                if overlaps(cell, keepout):
                    inside[keepout] += 1
                    if inside[keepout] <= 3:
                        self.fail("keepouts", f"{name} lies in the keep-out ({keepout[0]:.2f} {keepout[1]:.2f}) "
                                              f"({keepout[2]:.2f} {keepout[3]:.2f})")

    def on_track(self, design, layer, axis, value):
        for start, count, step in design["tracks"].get((layer, axis), []):
            index = (value - start) / step
            if abs(index - round(index)) < 1e-6 and 0 <= round(index) < count:
                return True
        return False

    def pins(self, design):
        x0, y0, x1, y1 = design["die"]
        chain_layers = self.settings["pin_chain_layers"]
        north_layer = self.settings["pin_north_layer"]
        pins = design["pins"]
        if not pins:
            self.fail("pins", "no placed pin")
        for name, pin in sorted(pins.items()):
            if "box" not in pin:
                self.fail("pins", f"{name} is not placed")
                continue
            bx0, by0, bx1, by1 = pin["box"]
            centre = ((bx0 + bx1) / 2, (by0 + by1) / 2)
            if name.startswith(CHAIN_PORTS):
                edge_ok = bx0 <= x0 + EPS if "_in_" in name else bx1 >= x1 - EPS
                if not edge_ok:
                    self.fail("pins", f"{name} is not on the {'west' if '_in_' in name else 'east'} edge")
                if pin["layer"] not in chain_layers:
                    self.fail("pins", f"{name} is on {pin['layer']}, not on {' or '.join(chain_layers)}")
                if not self.on_track(design, pin["layer"], "Y", centre[1]):
                    self.fail("pins", f"{name} is off the {pin['layer']} tracks")
                if "_in_" in name:
                    twin = pins.get(name.replace("_in_", "_out_"))
                    if twin is None or "box" not in twin:
                        self.fail("pins", f"{name} has no placed twin on the east edge")
                    elif (twin["layer"] != pin["layer"] or abs(twin["box"][1] - by0) > EPS
                          or abs(twin["box"][3] - by1) > EPS):
                        self.fail("pins", f"{name} and its east twin differ in offset or layer")
            elif name.startswith(NORTH_PORTS):
                if by1 < y1 - EPS:
                    self.fail("pins", f"{name} is not on the north edge")
                if pin["layer"] != north_layer:
                    self.fail("pins", f"{name} is on {pin['layer']}, not on {north_layer}")
            else:
                self.fail("pins", f"{name} belongs to no edge")
        clock = pins.get("clk")
        pitch = number(self.settings, "pin_north_pitch")
        if clock and "box" in clock and abs((clock["box"][0] + clock["box"][2]) / 2 - (x0 + x1) / 2) > pitch:
            self.fail("pins", "clk is not at the centre of the north edge")

    def chains(self, design):
        instances = design["components"]
        loads = collections.defaultdict(list)
        driver = {}
        pin_nets = {}
        inputs_of = collections.defaultdict(list)
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                pin_nets[inst, pin] = net
                if pin not in ("Y", "Q", "QN", "GCLK"):
                    inputs_of[inst].append(net)
                if inst == "PIN":
                    continue
                master = instances.get(inst, {}).get("master", "")
                if pin in ("Y", "QN", "Q", "GCLK"):
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin, master))
        ports = {pin["net"]: name for name, pin in design["pins"].items()}

        def clock_root(net):
            for _ in range(64):
                if net in ports:
                    return ports[net]
                inst, _pin = driver.get(net, (None, None))
                if inst is None:
                    return None
                master = instances[inst]["master"]
                pin = "CLK" if master.startswith("ICG") else "A"
                if (inst, pin) not in pin_nets:
                    return None
                net = pin_nets[inst, pin]
            return None

        def cone(net, depth):
            """Registers in the fan-in of a net, through at most depth cells of logic."""
            source, pin = driver.get(net, (None, None))
            if source is None:
                return set()
            if pin in ("Q", "QN"):
                return {source}
            if depth == 0:
                return set()
            return set().union(*(cone(each, depth - 1) for each in inputs_of[source]))

        def first_stage(inst, clocks):
            """Registers of another clock load it, and no scan register of its own clock does."""
            sources = cone(pin_nets.get((inst, "D")), 4)
            roots = {source: clock_root(pin_nets.get((source, "CLK"))) for source in sources}
            own = any(root in clocks and instances[source]["master"].startswith("SDF")
                      for source, root in roots.items())
            return any(root and root not in clocks for root in roots.values()) and not own

        def next_elements(net, seen):
            """Scan flops and lockup latches that this net reaches through buffers and inverters."""
            found = []
            for inst, pin, master in loads.get(net, []):
                if master.startswith("SDF") and pin == "SI" or master.startswith("DLL") and pin == "D":
                    found.append(inst)
                elif re.match(r"(BUF|HB|INV)", master) and pin == "A" and inst not in seen:
                    seen.add(inst)
                    found += next_elements(pin_nets.get((inst, "Y")), seen)
            return found

        def reaches_port(net, port, seen):
            if ports.get(net) == port:
                return True
            for inst, pin, master in loads.get(net, []):
                if re.match(r"(BUF|HB|INV)", master) and pin == "A" and inst not in seen:
                    seen.add(inst)
                    if reaches_port(pin_nets.get((inst, "Y")), port, seen):
                        return True
            return False

        expected = {str(chain): "clk" for chain in range(int(self.settings["scan_clk_chains"]))}
        expected[self.settings["scan_pclk_chain"]] = "apb_pclk"
        on_chains = set()
        for chain, clock in sorted(expected.items()):
            port = f"scan_in[{chain}]"
            if port not in design["pins"]:
                self.fail("chains", f"no port {port}")
                continue
            net = design["pins"][port]["net"]
            elements, seen = [], set()
            while True:
                following = next_elements(net, seen)
                if len(following) != 1:
                    if not reaches_port(net, f"scan_out[{chain}]", set()):
                        self.fail("chains", f"chain {chain} breaks after {len(elements)} elements "
                                            f"({len(following)} successors, no scan_out[{chain}])")
                    break
                inst = following[0]
                if inst in seen:
                    self.fail("chains", f"chain {chain} loops at {inst}")
                    break
                seen.add(inst)
                elements.append(inst)
                net = pin_nets.get((inst, "Q" if instances[inst]["master"].startswith("DLL") else "QN"))
            flops = [inst for inst in elements if instances[inst]["master"].startswith("SDF")]
            clocks = collections.Counter(clock_root(pin_nets.get((inst, "CLK"))) for inst in flops)
            if flops and first_stage(flops[-1], clocks):
                self.fail("chains", f"chain {chain} ends on {flops[-1]}, the first stage of a synchronizer")
            for before, latch in zip(elements, elements[1:]):
                if instances[latch]["master"].startswith("DLL") and instances[before]["master"].startswith("SDF") \
                        and first_stage(before, clocks):
                    self.fail("chains", f"chain {chain} feeds lockup latch {latch} from {before}, the first stage "
                                        f"of a synchronizer")
            print(f"chains: {chain} has {len(flops)} flops and {len(elements) - len(flops)} lockups on "
                  f"{', '.join(f'{name} ({count})' for name, count in clocks.items())}")
            if set(clocks) != {clock}:
                self.fail("chains", f"chain {chain} shifts on {sorted(map(str, clocks))}, not on {clock} alone")
            on_chains.update(flops)
        scan_flops = {name for name, component in instances.items() if component["master"].startswith("SDF")}
        if scan_flops - on_chains:
            self.fail("chains", f"{len(scan_flops - on_chains)} scan flops are on no chain, "
                                f"such as {sorted(scan_flops - on_chains)[0]}")

    def layers_check(self, design):
        low, high = self.settings["route_signal_layers"].split("-")
        if not (1 <= int(low[1:]) <= int(high[1:]) <= 7):
            self.fail("layers", f"signals route on {low} to {high}, outside M1 to M7")
        for name, pin in design["pins"].items():
            if "layer" in pin and int(pin["layer"][1:]) > 7:
                self.fail("layers", f"signal pin {name} is on {pin['layer']}")
        offset, pitch = number(self.settings, "m7_offset"), number(self.settings, "m7_pitch")
        every = int(self.settings["m7_reserved_every"])
        period = every * pitch
        tracks = design["tracks"].get(("M7", "X"), [])
        if not tracks or abs(tracks[0][0] - offset) > EPS or abs(tracks[0][2] - pitch) > EPS:
            self.fail("layers", f"M7 tracks {tracks} are not at {offset} + n * {pitch}")
        x0, _, x1, y1 = design["die"]
        width = x1 - x0
        half = self.layers["M7"]["width"] / 2
        blocked = {round(((box[0] + box[2]) / 2 - offset) / pitch) for kind, layer, box in design["blockages"]
                   if kind == "routing" and layer == "M7" and box[1] <= EPS and box[3] >= y1 - EPS
                   and abs(box[2] - box[0] - 2 * half) < EPS}
        wanted = {n for n in range(0, int((width - offset) / pitch) + 1, every) if offset + n * pitch < width}
        if blocked != wanted:
            self.fail("layers", f"reserved M7 tracks: {len(wanted - blocked)} unblocked, {len(blocked - wanted)} "
                                f"blocked that are not reserved")
        # Eight abutted copies: the reserved tracks of all copies fall exactly on one grid of the row
        nm = lambda value: round(value * 1000)
        own = sorted(nm(offset + n * pitch) for n in blocked)
        row = {nm(copy * width) + x for copy in range(8) for x in own}
        grid = {x for x in range(nm(offset), nm(8 * width), nm(period))}
        if row != grid:
            self.fail("layers", f"across eight abutted copies {len(row - grid)} reserved tracks fall off the grid "
                                f"of {period:.3f} um and {len(grid - row)} places of it are not reserved")
        if any(nm(width) % nm(pitch) for _ in tracks):
            self.fail("layers", f"a die {width:.3f} um wide moves the M7 tracks of the next copy off the grid")
        for net, layer, strap_width, box in design["straps"]:
            if layer != "M7":
                continue
            centre = (box[0] + box[2]) / 2
            n = (centre - offset) / pitch
            if abs(n - round(n)) > 1e-6 or round(n) % every == 0:
                self.fail("layers", f"{net} M7 strap at x {centre:.3f} um is not on one of our own tracks")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True, action="append",
                        help="settings file; a later one overrides an earlier one's names")
    parser.add_argument("--lef", required=True, help="LEF files, technology first, parted by blanks")
    parser.add_argument("--floorplan")
    parser.add_argument("--placed")
    parser.add_argument("--only")
    args = parser.parse_args(argv)
    groups = args.only.split(",") if args.only else list(GROUPS)
    unknown = set(groups) - set(GROUPS)
    if unknown:
        parser.error(f"unknown groups {sorted(unknown)}")
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    masters, layers = read_lef(args.lef.split())
    checker = Checker(settings, masters, layers)
    designs = {}
    for group in groups:
        source = GROUPS[group]
        path = getattr(args, source)
        if path is None:
            checker.fail(group, f"needs --{source}")
            continue
        try:
            if path not in designs:
                designs[path] = read_def(path)
            getattr(checker, {"macros": "macros_check", "layers": "layers_check"}.get(group, group))(designs[path])
        except (KeyError, ValueError, OSError) as error:
            checker.fail(group, f"could not run: {error!r}")
    for finding in checker.findings:
        print(f"FAIL {finding}")
    print(f"check_floorplan: {len(groups)} groups, {len(checker.findings)} findings")
    return 1 if checker.findings else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
