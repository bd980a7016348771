#!/usr/bin/env python3
"""Chain-port arcs of two releases' Liberty models of adp agree within a given number of ps."""
import argparse
import bisect
import fnmatch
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
    with open(path) as handle:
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
    def __init__(self, path):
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


def compare(corner, old, new, patterns, max_ps, max_ff):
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
            if ps > max_ps:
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
                if max_ff is not None and ff > max_ff:
                    findings.append(f"{corner} {name}: {attribute} differs by {ff:.4f} fF, over {max_ff:g} fF")
    if compared:
        print(f"{corner}: largest chain pin capacitance difference {largest:.4f} fF at {largest_at}, "
              f"{compared} values compared")
    else:
        print(f"{corner}: no chain pin capacitance in both files")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "OLD", "NEW"))
    parser.add_argument("--max-ps", type=float, required=True)
    parser.add_argument("--max-ff", type=float)
    parser.add_argument("--ports", nargs="+", default=["est_*", "pred_*"])
    try:
        arguments = parser.parse_args()
    except SystemExit as error:
        if not error.code:
            raise
        print("can't run: bad arguments")
        print("FAIL lib_compare")
        return 1

    findings = []
    libraries = {}
    for corner, old_path, new_path in arguments.corner:
        try:
            for path in (old_path, new_path):
                if path not in libraries:
                    libraries[path] = Library(path)
            findings += compare(corner, libraries[old_path], libraries[new_path], arguments.ports,
                                arguments.max_ps, arguments.max_ff)
        except (Unreadable, OSError, UnicodeDecodeError) as error:
            findings.append(f"{corner}: can't run: {error}")
    for finding in findings:
        print(finding)
    print(f"{'FAIL' if findings else 'PASS'} lib_compare")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
