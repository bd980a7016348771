#!/usr/bin/env python3
"""Chain-port arcs of two releases' Liberty models of adp agree within a given number of ps.

With --table, every arc of the table's pins (the APB pins) that moved is also written into a table: its value
in each release at the specification's driver and load, and its largest change over the old release's table.
"""
import argparse
import bisect
import fnmatch
import gzip
import itertools
import os
import re
import sys

OTHER_LIMIT_PS = 0.5
TIME_UNITS_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}
CAPACITANCE_UNITS_FF = {"ff": 1.0, "pf": 1000.0, "nf": 1e6}
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\r?\n|\r?\n|[(){}:;,]|[^\s(){}:;,"]+|"', re.S)


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


# Liberty syntax
def parse(path):
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
        text = handle.read()
    tokens, places = [], []

    def fail(index, what):
        place = places[index] if index < len(places) else len(text)
        line = text.count("\n", 0, place) + 1
        raise Unreadable(f"{path}:{line}: {what}")

    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append("\n" if token.endswith("\n") else token)
        places.append(match.start())
        if token == '"':
            fail(len(tokens) - 1, "unclosed string")

    def skip_lines(index):
        while index < len(tokens) and tokens[index] == "\n":
            index += 1
        return index

    root = Group("", [])
    stack = [root]
    index = skip_lines(0)
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                fail(index, "unmatched '}'")
            stack.pop()
            index = skip_lines(index + 1)
            if index < len(tokens) and tokens[index] == ";":
                index = skip_lines(index + 1)
            continue
        if token in "(){}:;,":
            fail(index, f"unexpected '{token}'")
        name = token
        index = skip_lines(index + 1)
        if index >= len(tokens):
            fail(index, f"{name}: unexpected end of file")

        # Simple attribute, ended by ';' or by the end of its line
        if tokens[index] == ":":
            index += 1
            words = []
            while index < len(tokens) and tokens[index] not in (";", "}"):
                if tokens[index] == "\n":
                    if words:
                        break
                elif tokens[index] in "(){:,":
                    fail(index, f"{name}: unexpected '{tokens[index]}'")
                else:
                    words.append(tokens[index].strip('"'))
                index += 1
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            stack[-1].attributes[name] = " ".join(words)
            index = skip_lines(index)
            continue

        # Complex attribute or group
        if tokens[index] != "(":
            fail(index, f"{name}: expected ':' or '('")
        index += 1
        args = []
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] not in ("\n", ","):
                if tokens[index] in "(){};:":
                    fail(index, f"{name}: unexpected '{tokens[index]}'")
                args.append(tokens[index].strip('"'))
            index += 1
        if index >= len(tokens):
            fail(index, f"{name}: unclosed '('")
        index = skip_lines(index + 1)
        if index < len(tokens) and tokens[index] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].complex.setdefault(name, []).append(args)
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        index = skip_lines(index)
    if len(stack) != 1:
        fail(index, f"{stack[-1].kind}({', '.join(stack[-1].args)}): unclosed group")
    return root


def numbers(path, text):
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"{path}: not a list of numbers: {text}")


def pin_names(args):
    """Pin names of a pin group, with a bit range such as d[3:0] written out."""
    names = []
    for arg in args:
        for name in arg.replace(",", " ").split():
            match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
            if match:
                first, last = int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                names += [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names.append(name)
    return names


# Library, cell, pins and tables
def weights(index, x):
    """Neighbouring index positions of x and their weights; the end segments extend beyond the index."""
    if len(index) == 1:
        return [(0, 1.0)]
    low = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    t = (x - index[low]) / (index[low + 1] - index[low])
    return [(low, 1.0 - t), (low + 1, t)]


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def at(self, point):
        """Value at a point (variable to coordinate), linear between and beyond the index points."""
        axes = [weights(index, point[variable]) for variable, index in zip(self.variables, self.indices)]
        value = 0.0
        for corner in itertools.product(*axes):
            flat, share = 0, 1.0
            for axis, (position, weight) in enumerate(corner):
                flat = flat * len(self.indices[axis]) + position
                share *= weight
            value += share * self.values[flat]
        return value

    def points(self):
        """The table's own index points with the value at each."""
        grid = [{}]
        for variable, index in zip(self.variables, self.indices):
            grid = [dict(point, **{variable: x}) for point in grid for x in index]
        return zip(grid, self.values)


class Library:
    def __init__(self, path, cell=None):
        """The model in path, which holds one cell, or the named cell of a cell library."""
        if not os.path.isfile(path):
            raise Unreadable(f"{path}: missing")
        self.path = path
        libraries = parse(path).find("library")
        if len(libraries) != 1:
            raise Unreadable(f"{path}: {len(libraries)} library groups, expected one")
        library = libraries[0]

        # Units
        match = re.fullmatch(r"(\d+(?:\.\d*)?)\s*([a-z]+)", library.attributes.get("time_unit", "").lower())
        if not match or match.group(2) not in TIME_UNITS_PS:
            raise Unreadable(f"{path}: no time_unit that can be read")
        self.time_unit = library.attributes["time_unit"]
        self.nominal = {attribute: library.attributes.get(attribute) for attribute in ("nom_voltage", "nom_temperature")}
        self.ps = float(match.group(1)) * TIME_UNITS_PS[match.group(2)]
        load = library.complex.get("capacitive_load_unit", [[]])[0]
        if len(load) != 2 or load[1].lower() not in CAPACITANCE_UNITS_FF:
            raise Unreadable(f"{path}: no capacitive_load_unit that can be read")
        self.capacitance_unit = f"{load[0]}{load[1]}"
        self.ff = numbers(path, load[0])[0] * CAPACITANCE_UNITS_FF[load[1].lower()]

        # Templates
        self.templates = {}
        for group in library.groups:
            if group.kind.endswith("_template") and group.args:
                variables = []
                while f"variable_{len(variables) + 1}" in group.attributes:
                    variables.append(group.attributes[f"variable_{len(variables) + 1}"])
                indices = [numbers(path, group.complex[f"index_{axis + 1}"][0][0])
                           if f"index_{axis + 1}" in group.complex else None for axis in range(len(variables))]
                self.templates[group.args[0]] = (variables, indices)

        # Cell and pins
        cells = library.find("cell")
        if cell is not None:
            cells = [group for group in cells if group.args and group.args[0] == cell]
            if not cells:
                raise Unreadable(f"{path}: no cell {cell}")
        if len(cells) != 1:
            raise Unreadable(f"{path}: {len(cells)} cells, expected one")
        self.cell = cells[0].args[0] if cells[0].args else ""
        self.pins = {}
        self.arcs = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.read_pin(group, pin_names(group.args))
            elif group.kind in ("bus", "bundle"):
                for pin in group.find("pin"):
                    self.read_pin(pin, pin_names(pin.args))
                # Arcs of the bus as a whole go under its name
                self.read_arcs(group, pin_names(group.args))

    def read_pin(self, group, names):
        for name in names:
            self.pins[name] = {attribute: numbers(self.path, group.attributes[attribute])[0] * self.ff
                               for attribute in CAPACITANCES if attribute in group.attributes}
        self.read_arcs(group, names)

    def read_arcs(self, group, names):
        for timing in group.find("timing"):
            related = " ".join(timing.attributes.get("related_pin", "").split())
            timing_type = timing.attributes.get("timing_type", "combinational")
            sense = timing.attributes.get("timing_sense", "")
            condition = " ".join(f"{attribute} {timing.attributes[attribute]}"
                                 for attribute in ("when", "sdf_cond") if attribute in timing.attributes)
            for table_group in timing.groups:
                if "values" not in table_group.complex:
                    continue
                table = self.read_table(table_group)
                for name in names:
                    key = (name, related, timing_type, sense, condition, table_group.kind)
                    # Groups alike in all of the above are told apart by their order
                    number = 1
                    while key + (number,) in self.arcs:
                        number += 1
                    self.arcs[key + (number,)] = table

    def read_table(self, group):
        template = group.args[0] if group.args else "scalar"
        if template == "scalar":
            variables, indices = [], []
        elif template in self.templates:
            variables, indices = self.templates[template]
            indices = list(indices)
        else:
            raise Unreadable(f"{self.path}: {group.kind}({template}): template not defined")
        for axis in range(3):
            if f"index_{axis + 1}" in group.complex:
                if axis >= len(variables):
                    raise Unreadable(f"{self.path}: {group.kind}({template}): index_{axis + 1} "
                                     f"without a variable_{axis + 1}")
                indices[axis] = numbers(self.path, group.complex[f"index_{axis + 1}"][0][0])
        if len(variables) > 2:
            raise Unreadable(f"{self.path}: {group.kind}({template}): a table of {len(variables)} "
                             f"dimensions")
        if any(index is None or not index for index in indices):
            raise Unreadable(f"{self.path}: {group.kind}({template}): no index for every variable")
        if any(b <= a for index in indices for a, b in zip(index, index[1:])):
            raise Unreadable(f"{self.path}: {group.kind}({template}): index not increasing")
        values = [x for row in group.complex["values"][0] for x in numbers(self.path, row)]
        size = 1
        for index in indices:
            size *= len(index)
        if len(values) != size:
            raise Unreadable(f"{self.path}: {group.kind}({template}): {len(values)} values for "
                             f"{size} index points")
        return Table(tuple(variables), indices, values)


def difference(old, new):
    """Largest difference of the new table from the old at the old table's index points."""
    if sorted(old.variables) != sorted(new.variables):
        return None
    return max(abs(value - new.at(point)) for point, value in old.points())


def describe(key):
    pin, related, timing_type, sense, condition, kind, number = key
    words = [pin, timing_type] + ([f"from {related}"] if related else [])
    words += [word for word in (sense, condition) if word]
    words.append(kind + (f" (group {number})" if number > 1 else ""))
    return " ".join(words)


def compare(corner, old, new, patterns, max_ps, max_ff, table=None):
    """Findings of one corner. With table (a Moved), the moved arcs of its pins are added to it."""
    findings = []

    def chain(names):
        return any(fnmatch.fnmatchcase(name, pattern) for name in names.split() for pattern in patterns)

    # Units and pins
    if old.ps != new.ps:
        findings.append(f"{corner}: time unit {old.time_unit} in {old.path}, {new.time_unit} in {new.path}")
    if old.ff != new.ff:
        findings.append(f"{corner}: capacitive load unit {old.capacitance_unit} in {old.path}, "
                        f"{new.capacitance_unit} in {new.path}")
    if findings:
        return findings
    if old.cell != new.cell:
        findings.append(f"{corner}: cell {old.cell} in {old.path}, {new.cell} in {new.path}")
    chain_pins = {}
    for library in (old, new):
        chain_pins[library] = {name for name in library.pins if chain(name)}
        if not chain_pins[library]:
            return findings + [f"{corner}: can't run: {library.path}: no pin matches {', '.join(patterns)}"]
    for library, other in ((old, new), (new, old)):
        for name in sorted(chain_pins[other] - chain_pins[library]):
            findings.append(f"{corner} {name}: chain pin missing from {library.path}")

    # Arcs
    largest, largest_arc, compared = 0.0, "", 0
    others, others_differing, others_alone = 0, 0, 0
    for key in sorted(old.arcs.keys() | new.arcs.keys()):
        is_chain = chain(key[0]) or chain(key[1])
        if table is not None and not is_chain and table.covers(key[0]):
            findings += table.add(corner, key, old, new)
        if key not in old.arcs or key not in new.arcs:
            if is_chain:
                path = new.path if key in old.arcs else old.path
                findings.append(f"{corner} {describe(key)}: missing from {path}")
            else:
                others_alone += 1
            continue
        ps = difference(old.arcs[key], new.arcs[key])
        if is_chain:
            compared += 1
            if ps is None:
                findings.append(f"{corner} {describe(key)}: table over {', '.join(old.arcs[key].variables)} "
                                f"in {old.path}, over {', '.join(new.arcs[key].variables)} in {new.path}")
                continue
            ps *= old.ps
            if ps > largest or not largest_arc:
                largest, largest_arc = ps, describe(key)
            if round(ps, 6) > max_ps:
                findings.append(f"{corner} {describe(key)}: differs by {ps:.2f} ps, over {max_ps:g} ps")
        else:
            others += 1
            if ps is None or ps * old.ps > OTHER_LIMIT_PS:
                others_differing += 1
    if not compared:
        return findings + [f"{corner}: can't run: no chain-port arc in both {old.path} and {new.path}"]
    print(f"{corner}: largest chain-port difference {largest:.2f} ps at {largest_arc}, {compared} arcs compared")
    alone = f", {others_alone} in one file only" if others_alone else ""
    print(f"{corner}: {others_differing} of {others} APB and other arcs differ by more than "
          f"{OTHER_LIMIT_PS:g} ps{alone}")
    if table is not None:
        findings += table.summary(corner, old, new, chain)

    # Pin capacitance
    largest, largest_at, compared = 0.0, "", 0
    for name in sorted(chain_pins[old] & chain_pins[new]):
        for attribute in CAPACITANCES:
            present = [attribute in library.pins[name] for library in (old, new)]
            if present[0] != present[1]:
                path = new.path if present[0] else old.path
                findings.append(f"{corner} {name}: {attribute} missing from {path}")
            elif present[0]:
                compared += 1
                ff = abs(old.pins[name][attribute] - new.pins[name][attribute])
                if ff > largest or not largest_at:
                    largest, largest_at = ff, f"{name} {attribute}"
                if max_ff is not None and round(ff, 6) > max_ff:
                    findings.append(f"{corner} {name}: {attribute} differs by {ff:.4f} fF, over {max_ff:g} fF")
    if compared:
        print(f"{corner}: largest chain pin capacitance difference {largest:.4f} fF at {largest_at}, "
              f"{compared} values compared")
    else:
        print(f"{corner}: no chain pin capacitance in both files")
    return findings


# The table of moved arcs
MOVED_PS = 0.005
EARLY_CONDITION = "1'b1"
SPEC_VARIABLES = ("input_net_transition", "related_pin_transition", "constrained_pin_transition",
                  "total_output_net_capacitance")


class Driver:
    """The specification's driver: the larger output transition of a library cell, from a 0 ps input slew,
    into a given load."""

    def __init__(self, cell, paths):
        self.cell = cell
        found = []
        for path in paths:
            try:
                found.append(Library(path, cell))
            except Unreadable as error:
                if not str(error).endswith(f": no cell {cell}"):
                    raise
        if len(found) != 1:
            raise Unreadable(f"driver {cell}: in {len(found)} of {' '.join(paths)}, expected one")
        self.library = found[0]
        self.tables = [table for key, table in self.library.arcs.items()
                       if key[2] == "combinational" and key[5] in ("rise_transition", "fall_transition")]
        if not self.tables:
            raise Unreadable(f"{self.library.path}: {cell}: no rise_transition or fall_transition table")
        for table in self.tables:
            if sorted(table.variables) != ["input_net_transition", "total_output_net_capacitance"]:
                raise Unreadable(f"{self.library.path}: {cell}: transition table over "
                                 f"{', '.join(table.variables)}")

    def slew_ps(self, load_ff):
        points = {"input_net_transition": 0.0, "total_output_net_capacitance": load_ff / self.library.ff}
        return max(table.at(points) for table in self.tables) * self.library.ps


class Moved:
    """Arcs of the table's pins that differ between two releases' models, at the specification's driver
    and load and over the old release's table points."""

    def __init__(self, patterns, drivers, load_ff, max_ff=None, one_side=False):
        self.patterns = patterns
        self.drivers = drivers
        self.load_ff = load_ff
        self.max_ff = max_ff
        self.one_side = one_side
        self.rows = []
        self.counts = {}
        self.slews = {}

    def covers(self, name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in self.patterns)

    def slew(self, corner, library, name):
        caps = library.pins.get(name)
        if not caps:
            raise Unreadable(f"{library.path}: pin {name}: no capacitance to load the driver with")
        slew = self.drivers[corner].slew_ps(max(caps.values()))
        self.slews.setdefault(corner, []).append(slew)
        return slew

    def value(self, corner, library, key):
        """The arc's value in ps at the specification's driver and load."""
        table = library.arcs[key]
        pin, related = key[0], key[1].split() or [key[0]]
        point = {}
        for variable in table.variables:
            if variable == "total_output_net_capacitance":
                point[variable] = self.load_ff / library.ff
            elif variable in ("input_net_transition", "related_pin_transition"):
                point[variable] = max(self.slew(corner, library, name) for name in related) / library.ps
            elif variable == "constrained_pin_transition":
                point[variable] = self.slew(corner, library, pin) / library.ps
            else:
                raise Unreadable(f"{library.path}: {describe(key)}: table over {variable}")
        return table.at(point) * library.ps

    def add(self, corner, key, old, new):
        self.counts.setdefault(corner, [0, 0])
        if key not in old.arcs or key not in new.arcs:
            if not self.one_side:
                path = new.path if key in old.arcs else old.path
                return [f"{corner} {describe(key)}: missing from {path}"]
            # An arc that only one release's models hold is listed with no value on the other side
            before = self.value(corner, old, key) if key in old.arcs else None
            after = self.value(corner, new, key) if key in new.arcs else None
            self.counts[corner][0] += 1
            self.counts[corner][1] += 1
            self.rows.append((corner, key, before, after, None))
            return []
        if sorted(old.arcs[key].variables) != sorted(new.arcs[key].variables):
            return [f"{corner} {describe(key)}: table over {', '.join(old.arcs[key].variables)} in {old.path}, "
                    f"over {', '.join(new.arcs[key].variables)} in {new.path}"]
        largest = 0.0
        for point, value in old.arcs[key].points():
            change = new.arcs[key].at(point) - value
            if abs(change) > abs(largest):
                largest = change
        largest *= old.ps
        before, after = self.value(corner, old, key), self.value(corner, new, key)
        self.counts[corner][1] += 1
        if abs(largest) >= MOVED_PS or abs(after - before) >= MOVED_PS:
            self.counts[corner][0] += 1
            self.rows.append((corner, key, before, after, largest))
        return []

    def summary(self, corner, old, new, chain):
        findings = []
        moved, compared = self.counts.get(corner, [0, 0])
        if not compared:
            return [f"{corner}: can't run: no arc of {', '.join(self.patterns)} in both {old.path} and {new.path}"]

        # The driver's library must stand at the model's voltage and temperature
        driver = self.drivers[corner].library
        for attribute in ("nom_voltage", "nom_temperature"):
            values = [library.nominal[attribute] for library in (driver, new)]
            if None in values:
                path = driver.path if values[0] is None else new.path
                findings.append(f"{corner}: can't run: no {attribute} in {path}")
            elif float(values[0]) != float(values[1]):
                findings.append(f"{corner}: {attribute} {values[0]} in the driver's library {driver.path}, "
                                f"{values[1]} in {new.path}")

        # Pin capacitance of the table's pins
        if self.max_ff is not None:
            for name in sorted(old.pins.keys() & new.pins.keys()):
                if chain(name) or not self.covers(name):
                    continue
                for attribute in CAPACITANCES:
                    if (attribute in old.pins[name]) != (attribute in new.pins[name]):
                        path = new.path if attribute in old.pins[name] else old.path
                        findings.append(f"{corner} {name}: {attribute} missing from {path}")
                    elif attribute in old.pins[name]:
                        ff = abs(old.pins[name][attribute] - new.pins[name][attribute])
                        if round(ff, 6) > self.max_ff:
                            findings.append(f"{corner} {name}: {attribute} differs by {ff:.4f} fF, "
                                            f"over {self.max_ff:g} fF")
        changes = [row[3] - row[2] for row in self.rows if row[0] == corner and None not in row[2:4]]
        spread = f", from {min(changes):+.2f} to {max(changes):+.2f} ps at the driver and load" if changes else ""
        pins = "off the chain ports" if self.patterns == ["*"] else f"of {', '.join(self.patterns)}"
        print(f"{corner}: {moved} of {compared} arcs {pins} moved{spread}")
        return findings

    def write(self, path, old_name, corners, chain_patterns):
        pins = "" if self.patterns == ["*"] else f" of the pins {', '.join(self.patterns)}"
        lines = [
            f"# Arcs{pins} off the chain ports ({', '.join(chain_patterns)}) that moved from {old_name}'s models "
            "to these, in ps.",
            "# Generated by scripts/checks/lib_compare.py --table (make eco-check-libs); make handoff copies it",
            "# into views/. Do not edit.",
            f"# value: at the specification's driver and load: {self.drivers[corners[0]].cell} from a 0 ps input slew "
            "into the",
            f"# capacitance of each input and clock pin, and {self.load_ff:g} fF on each output. change: new less "
            f"{old_name}'s.",
            f"# largest: the change of largest size over {old_name}'s table points, with its sign. An arc counts "
            "as moved",
            f"# when either change is {MOVED_PS * 2:g} ps or more when rounded. delays: each output arc stands twice "
            "in the models,",
            f"# the early delays in the group with sdf_cond \"{EARLY_CONDITION}\" and the late ones in the other.",
        ]
        for corner in corners:
            moved, compared = self.counts.get(corner, [0, 0])
            slews = self.slews.get(corner)
            at = f"; driver slew {min(slews):.1f} to {max(slews):.1f} ps" if slews else ""
            lines.append(f"# {corner}: {moved} of {compared} arcs moved{at}")
        header = ("corner", "pin", "arc", "from", "delays", "table", old_name.replace(" ", "_"), "new", "change",
                  "largest")
        rows = []
        order = {corner: index for index, corner in enumerate(corners)}
        for corner, key, before, after, largest in sorted(self.rows, key=lambda row: (order[row[0]], row[1])):
            pin, related, timing_type, sense, condition, kind, number = key
            early = f"sdf_cond {EARLY_CONDITION}"
            delays = "-"
            if timing_type in ("rising_edge", "falling_edge", "combinational"):
                delays = "early" if condition.endswith(early) else "late"
                condition = condition.replace(early, "").strip()
            arc = " ".join([timing_type] + [word for word in (sense, condition) if word])
            kind += f"/{number}" if number > 1 else ""
            if before is None or after is None:
                values = ("-" if before is None else f"{before:.2f}", "-" if after is None else f"{after:.2f}",
                          "added" if before is None else "removed", "-")
            else:
                values = (f"{before:.2f}", f"{after:.2f}", f"{after - before:+.2f}", f"{largest:+.2f}")
            rows.append((corner, pin, arc.replace(" ", "_"), related.replace(" ", ",") or "-", delays, kind,
                         *values))
        widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            lines.append("  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip())
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "OLD", "NEW"))
    parser.add_argument("--max-ps", type=float, required=True)
    parser.add_argument("--max-ff", type=float)
    parser.add_argument("--ports", nargs="+", default=["est_*", "pred_*"])
    parser.add_argument("--table", help="file for the table of moved arcs, written when the check passes")
    parser.add_argument("--table-ports", nargs="+", default=["*"], help="pins whose arcs the table covers, "
                        "beside the chain ports")
    parser.add_argument("--old-name", default="the old release", help="the old release's name in the table")
    parser.add_argument("--driver", help="the specification's driving cell")
    parser.add_argument("--driver-lib", nargs="+", action="append", default=[], metavar=("NAME", "LIB"),
                        help="a corner and the cell libraries that hold its driving cell")
    parser.add_argument("--load-ff", type=float, help="the specification's load on each output")
    parser.add_argument("--one-side-listed", action="store_true", help="list the table's arcs that only one "
                        "release's models hold, with no value on the other side, instead of failing on them")
    try:
        arguments = parser.parse_args()
        if arguments.table and (not arguments.driver or arguments.load_ff is None):
            parser.error("--table needs --driver and --load-ff")
        if any(len(words) < 2 for words in arguments.driver_lib):
            parser.error("--driver-lib needs a corner and at least one library")
        if len({words[0] for words in arguments.driver_lib}) != len(arguments.driver_lib):
            parser.error("--driver-lib given twice for a corner")
    except SystemExit as error:
        if not error.code:
            raise
        print("can't run: bad arguments")
        print("FAIL lib_compare")
        return 1

    findings = []
    table = None
    if arguments.table:
        if os.path.exists(arguments.table):
            os.remove(arguments.table)
        drivers = {}
        libraries = {words[0]: words[1:] for words in arguments.driver_lib}
        for corner, _, _ in arguments.corner:
            if corner not in libraries:
                findings.append(f"{corner}: can't run: no --driver-lib for the corner")
                continue
            try:
                drivers[corner] = Driver(arguments.driver, libraries[corner])
            except (Unreadable, OSError, UnicodeDecodeError, EOFError) as error:
                findings.append(f"{corner}: can't run: {error}")
        table = Moved(arguments.table_ports, drivers, arguments.load_ff, arguments.max_ff,
                      arguments.one_side_listed)
    libraries = {}
    for corner, old_path, new_path in arguments.corner:
        if table is not None and corner not in table.drivers:
            continue
        try:
            for path in (old_path, new_path):
                if path not in libraries:
                    libraries[path] = Library(path)
            findings += compare(corner, libraries[old_path], libraries[new_path], arguments.ports,
                                arguments.max_ps, arguments.max_ff, table)
        except (Unreadable, OSError, UnicodeDecodeError) as error:
            findings.append(f"{corner}: can't run: {error}")
    if table is not None and not findings:
        table.write(arguments.table, arguments.old_name, [corner for corner, _, _ in arguments.corner],
                    arguments.ports)
        print(f"table of moved arcs: {arguments.table}")
    for finding in findings:
        print(finding)
    print(f"{'FAIL' if findings else 'PASS'} lib_compare")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
