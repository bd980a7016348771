#!/usr/bin/env python3
"""The router's Liberty models of adp against the same models on sign-off's parasitics, and the top's derate."""
import argparse
import fnmatch
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from lib_compare import Driver, Library, Moved, Unreadable, describe  # noqa: E402

CLOCKS = ("clk", "apb_pclk")
RESETS = ("rst_n", "apb_presetn")
PATTERNS = (("chain", ("est_*", "pred_*")), ("APB", ("apb_*",)), ("scan", ("scan_in*", "scan_out*", "scan_en")))
GROUPS = ("chain", "APB", "scan", "reset")
KINDS = ("setup", "hold", "early", "late")
KIND_NAMES = {"setup": "input setup", "hold": "input hold", "early": "output early", "late": "output late"}
REQUIRED = [(group, kind) for group in ("chain", "APB") for kind in KINDS]
EARLY = "sdf_cond 1'b1"
SMALLEST_PS = 1.0


def pin_group(pin):
    if pin in RESETS:
        return "reset"
    for group, patterns in PATTERNS:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return group
    return None


def class_name(item):
    return f"{item[0]} {KIND_NAMES[item[1]]}"


def points_of_both(first, second):
    """Value pairs at the index points of both tables, each interpolated in the other."""
    for point, value in first.points():
        yield point, value, second.at(point)
    for point, value in second.points():
        yield point, first.at(point), value


class Model:
    """A model's arcs by class (group, kind)."""

    def __init__(self, path):
        self.library = Library(path)
        self.path = path
        self.classes = {}
        self.transitions = 0
        self.clock_arcs = 0
        outputs = {}
        for key in self.library.arcs:
            pin, related, timing_type, sense, condition, kind, number = key
            if kind in ("rise_transition", "fall_transition"):
                self.transitions += 1
                continue
            if pin in CLOCKS:
                self.clock_arcs += 1
                continue
            group = pin_group(pin)
            if group is None:
                raise Unreadable(f"{path}: {describe(key)}: pin {pin} is in no class")
            if timing_type in ("setup_rising", "hold_rising") and kind in ("rise_constraint", "fall_constraint"):
                self.classes.setdefault((group, timing_type.split("_")[0]), []).append(key)
            elif timing_type in ("rising_edge", "combinational") and kind in ("cell_rise", "cell_fall"):
                early = condition == EARLY or condition.endswith(" " + EARLY)
                base = condition[:-len(EARLY)].strip() if early else condition
                outputs.setdefault((pin, related, timing_type, sense, base, kind), []).append((early, key))
            else:
                raise Unreadable(f"{path}: {describe(key)}: no class for this arc")

        # The group with sdf_cond "1'b1" holds the early delays and must be no higher than the other anywhere
        for pairs in outputs.values():
            early = [key for is_early, key in pairs if is_early]
            late = [key for is_early, key in pairs if not is_early]
            if len(early) != 1 or len(late) != 1:
                raise Unreadable(f"{path}: {describe(pairs[0][1])}: {len(early)} groups with {EARLY} and "
                                 f"{len(late)} without, can't tell early from late")
            early_table, late_table = self.library.arcs[early[0]], self.library.arcs[late[0]]
            if sorted(early_table.variables) != sorted(late_table.variables):
                raise Unreadable(f"{path}: {describe(early[0])}: early and late tables over other variables")
            for point, early_value, late_value in points_of_both(early_table, late_table):
                if early_value > late_value:
                    raise Unreadable(f"{path}: {describe(early[0])}: early group above the late one "
                                     f"({early_value:g} against {late_value:g}), can't tell early from late")
            group = pin_group(early[0][0])
            self.classes.setdefault((group, "early"), []).append(early[0])
            self.classes.setdefault((group, "late"), []).append(late[0])


class Figures:
    """Router less sign-off over the arcs of a class."""

    def __init__(self, kind):
        self.kind = kind
        self.arcs = 0
        self.spec = [math.inf, -math.inf]
        self.table = [math.inf, -math.inf]
        self.ratio, self.ratio_pin = None, ""
        self.skipped, self.points = 0, 0
        self.lower, self.lower_pin = -math.inf, ""

    def add(self, pin, spec, pairs):
        """One arc: its difference at the driver and load, and (router, sign-off) at each router table point."""
        self.arcs += 1
        self.spec = [min(self.spec[0], spec), max(self.spec[1], spec)]
        differences = [router - signoff for router, signoff in pairs]
        self.table = [min(self.table[0], *differences), max(self.table[1], *differences)]
        if self.kind in ("setup", "hold"):
            lower = -min(spec, *differences)
            if lower > self.lower:
                self.lower, self.lower_pin = lower, pin
            return
        for router, signoff in pairs:
            self.points += 1
            if router < SMALLEST_PS:
                self.skipped += 1
                continue
            ratio = signoff / router
            if self.ratio is None or (ratio < self.ratio if self.kind == "early" else ratio > self.ratio):
                self.ratio, self.ratio_pin = ratio, pin


def compare(mode, corner, router, signoff, moved):
    """Figures of each class of a pair, and what kept it from being compared."""
    errors = []
    where = f"{mode} {corner}"
    if router.library.ps != signoff.library.ps or router.library.ff != signoff.library.ff:
        return {}, [f"{where}: units {router.library.time_unit} {router.library.capacitance_unit} in {router.path}, "
                    f"{signoff.library.time_unit} {signoff.library.capacitance_unit} in {signoff.path}"]
    for model, other in ((router, signoff), (signoff, router)):
        missing = sorted(set(other.library.pins) - set(model.library.pins))
        if missing:
            errors.append(f"{where}: pins {' '.join(missing)} missing from {model.path}")
    for item in REQUIRED:
        if item not in router.classes and item not in signoff.classes:
            errors.append(f"{where}: no {class_name(item)} arc in {router.path} or {signoff.path}")
    for item in sorted(router.classes.keys() | signoff.classes.keys()):
        for model, other in ((router, signoff), (signoff, router)):
            if item in other.classes and item not in model.classes:
                errors.append(f"{where}: no {class_name(item)} arc in {model.path}")
    if errors:
        return {}, errors

    # Arcs
    ps = router.library.ps
    figures = {}
    for item, keys in router.classes.items():
        missing = sorted(set(signoff.classes[item]) - set(keys))
        errors += [f"{where} {describe(key)}: missing from {router.path}" for key in missing]
        figures[item] = Figures(item[1])
        for key in sorted(keys):
            if key not in signoff.library.arcs:
                errors.append(f"{where} {describe(key)}: missing from {signoff.path}")
                continue
            ours, theirs = router.library.arcs[key], signoff.library.arcs[key]
            if sorted(ours.variables) != sorted(theirs.variables):
                errors.append(f"{where} {describe(key)}: table over {', '.join(ours.variables)} in {router.path}, "
                              f"over {', '.join(theirs.variables)} in {signoff.path}")
                continue
            spec = moved.value(corner, router.library, key) - moved.value(corner, signoff.library, key)
            pairs = [(value * ps, theirs.at(point) * ps) for point, value in ours.points()]
            figures[item].add(key[0], spec, pairs)
    if errors:
        return {}, errors
    for item in REQUIRED:
        if item[1] in ("early", "late") and figures[item].ratio is None:
            errors.append(f"{where}: {class_name(item)}: no router table point of {SMALLEST_PS:g} ps or more")
    return figures, errors


def signed(value):
    return f"{round(value, 2) + 0.0:+.2f}"


def span(values):
    return f"{signed(values[0])} to {signed(values[1])}"


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border]


def pair_section(mode, corner, router, signoff, figures, slews, load_ff):
    lines = [f"{mode} mode at {corner}, {router.path} (router) against {signoff.path} (sign-off). "
             f"The driver's slew is {min(slews):.1f} to {max(slews):.1f} ps and each output loads {load_ff:g} fF. "
             f"Not compared: {router.transitions} transition tables and {router.clock_arcs} arcs of the clock pins."]
    absent = [class_name((group, kind)) for group in GROUPS for kind in KINDS
              if (group, kind) not in figures and (group, kind) not in (("reset", "early"), ("reset", "late"))]
    if absent:
        lines[0] += f" No arc in either model: {', '.join(absent)}."
    header = ("class", "arcs", "at spec (ps)", "tables (ps)", "ratio", "skipped", "lower (ps)", "set by")
    rows = []
    for group in GROUPS:
        for kind in KINDS:
            if (group, kind) not in figures:
                continue
            item = figures[(group, kind)]
            row = [class_name((group, kind)), str(item.arcs), span(item.spec), span(item.table)]
            if kind in ("setup", "hold"):
                row += ["", "", signed(item.lower), item.lower_pin]
            elif item.ratio is None:
                row += ["", f"{item.skipped} of {item.points}", "", ""]
            else:
                row += [f"{item.ratio:.3f}", f"{item.skipped} of {item.points}", "", item.ratio_pin]
            rows.append(row)
    return lines + [""] + simple_table(header, rows) + [""]


def derive(results, early_derate, late_derate):
    """Smallest early and largest late ratio, largest setup and hold amount lower, and what each gives."""
    early, late, setup, hold = [], [], [], []
    for mode, corner, figures in results:
        for group in ("chain", "APB"):
            early.append((figures[(group, "early")].ratio, f"{mode} {corner} {figures[(group, 'early')].ratio_pin}"))
            late.append((figures[(group, "late")].ratio, f"{mode} {corner} {figures[(group, 'late')].ratio_pin}"))
            setup.append((figures[(group, "setup")].lower, f"{mode} {corner} {figures[(group, 'setup')].lower_pin}"))
            hold.append((figures[(group, "hold")].lower, f"{mode} {corner} {figures[(group, 'hold')].lower_pin}"))
    early, late, setup, hold = min(early), max(late), max(setup), max(hold)

    # Neither derate goes looser than the top's own, nor a margin below 0 ps
    return {
        "early": early, "late": late, "setup": setup, "hold": hold,
        "early derate": min(early_derate, math.floor(round(early_derate * early[0] * 100, 6)) / 100),
        "late derate": max(late_derate, math.ceil(round(late_derate * late[0] * 100, 6)) / 100),
        "setup margin": max(0, math.ceil(round(setup[0], 6))),
        "hold margin": max(0, math.ceil(round(hold[0], 6))),
    }


def derived_section(results, modes, early_derate, late_derate):
    lines = [f"Derived for the top, whose own derate is {early_derate:.2f} early and {late_derate:.2f} late, over the "
             f"chain and APB pins. The derates are rounded outward to 0.01 and the margins up to 1 ps. Neither "
             f"derate is set looser than the top's own, nor a margin below 0 ps.", ""]
    header = ("modes", "early ratio", "early derate", "late ratio", "late derate", "setup lower (ps)",
              "setup margin (ps)", "hold lower (ps)", "hold margin (ps)")
    rows = []
    everything = None
    for name in ["all"] + modes:
        chosen = [result for result in results if name in ("all", result[0])]
        figures = derive(chosen, early_derate, late_derate)
        everything = everything or figures
        rows.append([name, f"{figures['early'][0]:.3f}", f"{figures['early derate']:.2f}", f"{figures['late'][0]:.3f}",
                     f"{figures['late derate']:.2f}", signed(figures["setup"][0]), str(figures["setup margin"]),
                     signed(figures["hold"][0]), str(figures["hold margin"])])
    lines += simple_table(header, rows) + [""]
    lines.append(f"Over all modes the early ratio is set at {everything['early'][1]}, the late ratio at "
                 f"{everything['late'][1]}, the setup margin at {everything['setup'][1]} and the hold margin at "
                 f"{everything['hold'][1]}.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "ROUTER_LIB", "SIGNOFF_LIB"))
    parser.add_argument("--driver", required=True, help="the specification's driving cell")
    parser.add_argument("--driver-lib", nargs="+", action="append", required=True, metavar=("CORNER", "LIB"),
                        help="a corner and the cell libraries that hold its driving cell")
    parser.add_argument("--load-ff", type=float, required=True, help="the specification's load on each output")
    parser.add_argument("--out", required=True, help="the report")
    parser.add_argument("--early-derate", type=float, default=0.95)
    parser.add_argument("--late-derate", type=float, default=1.05)
    try:
        arguments = parser.parse_args()
        if any(len(words) < 2 for words in arguments.driver_lib):
            parser.error("--driver-lib needs a corner and at least one library")
        if len({words[0] for words in arguments.driver_lib}) != len(arguments.driver_lib):
            parser.error("--driver-lib given twice for a corner")
        if len({tuple(words[:2]) for words in arguments.pair}) != len(arguments.pair):
            parser.error("--pair given twice for a mode and corner")
    except SystemExit as error:
        if not error.code:
            raise
        print("can't run: bad arguments")
        return 1
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    # Drivers
    errors = []
    drivers = {}
    libraries = {words[0]: words[1:] for words in arguments.driver_lib}
    for corner in dict.fromkeys(words[1] for words in arguments.pair):
        if corner not in libraries:
            errors.append(f"{corner}: no --driver-lib for the corner")
            continue
        try:
            drivers[corner] = Driver(arguments.driver, libraries[corner])
        except (Unreadable, OSError, UnicodeDecodeError, EOFError) as error:
            errors.append(f"{corner}: {error}")

    # Pairs
    models = {}
    results = []
    sections = []
    for mode, corner, router_path, signoff_path in arguments.pair:
        if corner not in drivers:
            continue
        try:
            for path in (router_path, signoff_path):
                if path not in models:
                    models[path] = Model(path)
            moved = Moved((), {corner: drivers[corner]}, arguments.load_ff)
            figures, found = compare(mode, corner, models[router_path], models[signoff_path], moved)
        except (Unreadable, OSError, UnicodeDecodeError, EOFError) as error:
            errors.append(f"{mode} {corner}: {error}")
            continue
        errors += found
        if not found:
            results.append((mode, corner, figures))
            sections += pair_section(mode, corner, models[router_path], models[signoff_path], figures,
                                     moved.slews[corner], arguments.load_ff)
    if errors:
        for error in errors:
            print(f"can't run: {error}")
        return 1

    # Report
    intro = ["Each table gives the router's model less sign-off's, in ps, at the specification's driver and load "
             f"({arguments.driver} from a 0 ps input slew into each input and clock pin, {arguments.load_ff:g} fF on "
             "each output) and over the router's table points, with sign-off's table interpolated. The ratio is "
             "sign-off's value over the router's at each table point, the smallest for early groups and the largest "
             f"for late ones, leaving out points where the router's value is under {SMALLEST_PS:g} ps (skipped). "
             "Lower is the most by which the router's check lies below sign-off's, which is optimistic for setup "
             "and hold alike.", ""]
    modes = list(dict.fromkeys(words[0] for words in arguments.pair))
    derived = derived_section(results, modes, arguments.early_derate, arguments.late_derate)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(intro + sections + derived) + "\n")
    print("\n".join(derived))
    print(f"report: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
