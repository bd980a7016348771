#!/usr/bin/env python3
"""Worst setup slack at SS and hold slack at FF of the routed adp by path class, and where the hold buffers are.

usage: path_classes.py --netlist V --spef-ss SPEF --spef-ff SPEF [--func-sdc SDC] [--shift-sdc SDC]
                       [--shift-vars "NAME VALUE ..."] [--capture-sdc SDC] [--work DIR]
"""
import argparse
import collections
import os
import re
import subprocess
import sys
import time

TIME_OUT_S = 1200
THREADS = 2
AT_ONCE = 2
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = "scripts/checks/path_classes.tcl"
CHECKS = {"SS": "setup", "FF": "hold"}

Path = collections.namedtuple("Path", "group role start end slack launch capture")


class Unreadable(Exception):
    pass


def within(pin, *units):
    name = pin.rpartition("/")[0]
    return any(name.startswith(unit + ".") for unit in units)


def chain_output(pin):
    return re.match(r"(est|pred)_out_", pin) is not None


def crossing(path):
    return "-" not in (path.launch, path.capture) and path.launch != path.capture


CROSSINGS = ("clock crossings", crossing)
STITCHING = ("scan stitching", lambda path: path.end.endswith("/SI") or path.end.startswith("scan_lockup_"))
CHAIN_PORTS = ("chain ports", lambda path: path.group == "chain" or chain_output(path.end))
UNITS = [
    ("APB", lambda path: path.launch == path.capture == "apb_pclk"),
    ("grid read", lambda path: path.group == "grid"),
    ("FFT stages", lambda path: within(path.end, "u_engine.u_fft")),
    ("engine control", lambda path: within(path.end, "u_engine")),
    ("sorter", lambda path: within(path.end, "u_select.u_sorter")),
    ("selector", lambda path: within(path.end, "u_select")),
    ("predictor", lambda path: path.group == "predictor" or within(path.end, "u_predict")),
    ("grid writes", lambda path: within(path.end, "u_grid")),
    ("recon, drain, tap", lambda path: within(path.end, "u_recon", "u_drain", "u_tap")),
    ("chain registers", lambda path: within(path.end, "u_est", "u_pred")),
    ("configuration", lambda path: within(path.end, "u_cfg")),
]

# Path classes of each mode, first match wins
CLASSES = [
    CROSSINGS, STITCHING, CHAIN_PORTS,
    ("resets", lambda path: path.group in ("unclocked", "resets") or within(path.end, "u_rst_core", "u_rst_apb")),
] + UNITS
# With scan_mode high the reset pins drive the registers' resets past the synchronizers, timed as data.
# The test pins come first, because scan_en has an input delay on both clocks.
TEST_CLASSES = [
    ("resets from pins", lambda path: path.group == "resets"),
    ("scan enable", lambda path: path.group == "scan_en"),
    ("scan inputs", lambda path: path.group == "scan_in"),
    CROSSINGS,
    ("scan outputs", lambda path: path.end.startswith("scan_out")),
    ("clock-gate enables", lambda path: path.end.endswith("/ENA")),
    STITCHING,
    ("reset synchronizers", lambda path: within(path.end, "u_rst_core", "u_rst_apb")),
    CHAIN_PORTS,
] + UNITS
# scan_en is held at 0 in capture
MODE_CLASSES = {"func": CLASSES, "shift": TEST_CLASSES,
                "capture": [item for item in TEST_CLASSES if item[0] != "scan enable"]}
TITLES = {"shift": "shift mode", "capture": "capture mode"}
OTHER = "other"
SHIFT = "shift mode"


def classify(path, classes=CLASSES):
    for name, rule in classes:
        if rule(path):
            return name
    return OTHER


def buffer_place(sink, cell):
    """Unit and kind of pin that a hold buffer serves."""
    if cell == "none":
        return "no load", "none"
    if cell == "port":
        return ("chain ports" if chain_output(sink) else "ports"), "port"
    name, _, pin = sink.rpartition("/")
    if cell.startswith("fake"):
        kind = "macro"
    elif re.match(r"(SDF|DFF|DHL|DLL|ICG)", cell):
        kind = pin
    else:
        kind = "gate"
    if pin == "SI" or name.startswith("scan_lockup_"):
        return "scan", kind
    if "." not in name:
        return "top level", kind
    unit = name.split(".")[0]
    return ("chain ports" if unit in ("u_est", "u_pred") else unit), kind


def run_sessions(sessions, work):
    """Each sta a session of its own, at most AT_ONCE at a time with THREADS threads each. Returns each
    session's log and run time."""
    waiting = list(sessions.items())
    running, done = {}, {}
    try:
        while waiting or running:
            while waiting and len(running) < AT_ONCE:
                key, env = waiting.pop(0)
                log_path = os.path.join(work, f"{key[0]}_{key[1]}.log")
                if os.path.exists(env["PATHS_OUT"]):
                    os.remove(env["PATHS_OUT"])
                with open(log_path, "w") as log:
                    process = subprocess.Popen(["sta", "-threads", str(THREADS), "-no_init", "-exit", SCRIPT],
                                               cwd=ROOT, env=dict(os.environ, **env), stdout=log,
                                               stderr=subprocess.STDOUT)
                running[key] = (process, log_path, time.monotonic())
            time.sleep(0.2)
            for key, (process, log_path, started) in list(running.items()):
                seconds = time.monotonic() - started
                if process.poll() is None:
                    if seconds > TIME_OUT_S:
                        raise Unreadable(f"sta took over {TIME_OUT_S} s (log {log_path})")
                    continue
                del running[key]
                if process.returncode != 0:
                    raise Unreadable(f"sta exited with {process.returncode} (log {log_path})")
                done[key] = (log_path, seconds)
    finally:
        for process, _, _ in running.values():
            if process.poll() is None:
                process.kill()
                process.wait()
    return done


Result = collections.namedtuple("Result", "paths buffers scan_inputs scan_en crossing_ends synchronizer")


def read_results(path, log_path):
    paths, buffers, scan_inputs, scan_en, crossing_ends = [], [], None, None, {}
    synchronizer = {"flops": None, "ends": []}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "done":
        raise Unreadable(f"{path}: cut short (log {log_path})")
    for line in lines[:-1]:
        words = line.split()
        if len(words) == 8 and words[0] == "path" and re.fullmatch(r"-?\d+\.\d+", words[5]):
            paths.append(Path(*words[1:5], float(words[5]), *words[6:]))
        elif len(words) == 3 and words[0] == "crossing_end":
            crossing_ends[words[1]] = words[2]
        elif len(words) == 4 and words[0] == "buffer":
            buffers.append(tuple(words[1:]))
        elif len(words) == 2 and words[0] == "scan_inputs" and words[1].isdigit():
            scan_inputs = int(words[1])
        elif len(words) == 2 and words[0] == "scan_en" and words[1] in ("0", "1", "X"):
            scan_en = words[1]
        elif len(words) == 2 and words[0] == "synchronizer_flops" and words[1].isdigit():
            synchronizer["flops"] = int(words[1])
        elif len(words) == 2 and words[0] == "synchronizer_end":
            synchronizer["ends"].append(words[1])
        else:
            raise Unreadable(f"{path}: unparsed line {line.strip()!r}")
    if not paths:
        raise Unreadable(f"{path}: no timed endpoint (log {log_path})")
    return Result(paths, buffers, scan_inputs, scan_en, crossing_ends, synchronizer)


def check_groups(paths, path):
    """The startpoint groups together hold exactly the endpoints and the worst slack of the unfiltered run."""
    whole = [item for item in paths if item.group == "all"]
    parts = [item for item in paths if item.group != "all"]
    if {item.end for item in whole} != {item.end for item in parts}:
        raise Unreadable(f"{path}: the startpoint groups reach other endpoints than the unfiltered run")
    if abs(min(item.slack for item in whole) - min(item.slack for item in parts)) > 0.01:
        raise Unreadable(f"{path}: the startpoint groups have another worst slack than the unfiltered run")
    return parts


def slack_text(path):
    return "n/a" if path is None else f"{path.slack:.1f}"


def buffer_table(buffers):
    """Hold buffers counted by the unit and the kind of pin that they serve."""
    served = collections.defaultdict(set)
    for name, sink, cell in buffers:
        served[name].add(buffer_place(sink, cell))
    counts, by_unit, by_kind = collections.Counter(), collections.Counter(), collections.Counter()
    for places in served.values():
        units = {unit for unit, _ in places}
        kinds = {kind for _, kind in places}
        unit = units.pop() if len(units) == 1 else "several units"
        kind = kinds.pop() if len(kinds) == 1 else "several"
        counts[(unit, kind)] += 1
        by_unit[unit] += 1
        by_kind[kind] += 1
    kinds = [kind for kind, _ in by_kind.most_common()]
    lines = [f"hold buffers by unit and pin served, {len(served)} in all",
             f"{'unit':<16}" + "".join(f"{kind:>8}" for kind in kinds) + f"{'total':>8}"]
    for unit, total in by_unit.most_common():
        lines.append(f"{unit:<16}" + "".join(f"{counts[(unit, kind)]:>8}" for kind in kinds) + f"{total:>8}")
    return lines


def tally(corners, name_of, worst, ends):
    """Worst path by class and corner, and the endpoints of each class."""
    for corner, paths in corners.items():
        for path in paths:
            name = name_of(path)
            ends[name].add(path.end)
            best = worst[name].get(corner)
            if best is None or path.slack < best.slack:
                worst[name][corner] = path


def class_rows(names, worst, ends):
    lines = [f"{'class':<20}{'endpoints':>10}{'setup SS (ps)':>15}{'hold FF (ps)':>14}"]
    for name in names:
        lines.append(f"{name:<20}{len(ends[name]):>10}{slack_text(worst[name].get('SS')):>15}"
                     f"{slack_text(worst[name].get('FF')):>14}")
    return lines


def worst_rows(names, worst, ends, prefix=""):
    """Worst path of each class, and the findings: negative slack and, but for other, no timed endpoint."""
    lines, findings = [], []
    for name in names:
        if not ends[name] and name != OTHER:
            findings.append(f"{prefix}{name}: no timed endpoint")
        for corner, check in CHECKS.items():
            path = worst[name].get(corner)
            if path is None:
                continue
            lines.append(f"{name:<20}{check:<6} {path.start} -> {path.end}")
            if path.slack < 0:
                findings.append(f"{prefix}{name}: {check} slack {path.slack:.1f} ps at {corner}, "
                                f"{path.start} -> {path.end}")
    return lines, findings


def scan_input_rows(results, scan_inputs):
    lines, findings = [], []
    for corner, total in scan_inputs.items():
        count = len({path.end for path in results[("shift", corner)] if path.end.endswith("/SI")})
        lines.append(f"shift mode at {corner}: {count} of {total} scan inputs (SI) timed")
        if count != total:
            findings.append(f"shift mode: {total - count} of {total} scan inputs (SI) not timed at {corner}")
    return lines, findings


def crossing_rows(paths, cells):
    """Crossing endpoints other than a scan flop's D pin, which would see the other clock's shift edges."""
    ends = {path.end for path in paths}
    odd = sorted(end for end in ends if not (end.endswith("/D") and cells.get(end, "").startswith("SDF")))
    lines = [f"{len(ends)} clock-crossing endpoints in capture mode, {len(odd)} of them not the D pin of a "
             f"scan flip-flop"]
    lines += [f"not a scan flip-flop's D pin: {end} ({cells.get(end, 'unknown')})" for end in odd]
    return lines


def synchronizer_rows(corner, synchronizer):
    """With scan_mode high nothing may read the reset synchronizers: their paths end at each other alone."""
    flops, ends = synchronizer["flops"], sorted(set(synchronizer["ends"]))
    own = re.compile(r"u_rst_(core|apb)\.stages\S*/D$")
    outside = [end for end in ends if not own.match(end)]
    lines = [f"capture mode at {corner}: {flops} reset synchronizer flip-flops, paths from them end at "
             f"{len(ends)} pins, {len(outside)} of them outside the synchronizers"]
    findings = [f"capture mode: a reset synchronizer is read at {end} at {corner}" for end in outside]
    if not flops:
        findings.append(f"capture mode: no reset synchronizer flip-flop found at {corner}")
    return lines, findings


def report(results, buffers, scan_inputs, shift_held, crossing_ends, synchronizers):
    """Table lines and findings: the functional mode, with the shift mode as one class when scan_en is held,
    then each test mode that has classes of its own."""
    worst = collections.defaultdict(dict)
    ends = collections.defaultdict(set)
    func = {corner: paths for (mode, corner), paths in results.items() if mode == "func"}
    tally(func, classify, worst, ends)
    timed = set().union(*({path.end for path in paths} for paths in func.values()))
    names = [name for name, _ in CLASSES] + [OTHER]
    if shift_held:
        shift = {corner: paths for (mode, corner), paths in results.items() if mode == "shift"}
        tally(shift, lambda path: SHIFT, worst, ends)
        names.append(SHIFT)
    lines = class_rows(names, worst, ends)
    lines.append(f"{len(timed)} timed endpoints in functional mode, {len(ends[OTHER])} of them in no named class")
    findings = []
    if shift_held:
        rows, found = scan_input_rows(results, scan_inputs)
        lines += rows
        findings += found
    lines += ["", "worst paths"]
    rows, found = worst_rows(names, worst, ends)
    lines += rows
    findings += found

    for mode in ("shift", "capture"):
        corners = {corner: paths for (name, corner), paths in results.items() if name == mode}
        if not corners or (mode == "shift" and shift_held):
            continue
        classes = MODE_CLASSES[mode]
        worst = collections.defaultdict(dict)
        ends = collections.defaultdict(set)
        tally(corners, lambda path: classify(path, classes), worst, ends)
        names = [name for name, _ in classes] + [OTHER]
        title = TITLES[mode]
        timed = set().union(*({path.end for path in paths} for paths in corners.values()))
        lines += ["", title + (", scan_en timed" if mode == "shift" else "")] + class_rows(names, worst, ends)
        lines.append(f"{len(timed)} timed endpoints in {title}, {len(ends[OTHER])} of them in no named class")
        if mode == "shift":
            rows, found = scan_input_rows(results, scan_inputs)
            lines += rows
            findings += found
        else:
            crossings = [path for paths in corners.values() for path in paths
                         if classify(path, classes) == CROSSINGS[0]]
            lines += crossing_rows(crossings, crossing_ends)
            for corner, synchronizer in sorted(synchronizers.items()):
                rows, found = synchronizer_rows(corner, synchronizer)
                lines += rows
                findings += found
        lines += ["", f"worst paths, {title}"]
        rows, found = worst_rows(names, worst, ends, f"{title}: ")
        lines += rows
        findings += found

    lines += [""] + buffer_table(buffers)
    return lines, findings


def tcl_variables(text):
    """Pairs of name and value, as the shift session sets them before it reads the SDC."""
    words = text.split()
    if len(words) % 2 or not all(re.fullmatch(r"\w+", name) for name in words[::2]):
        raise Unreadable(f"--shift-vars {text!r}: not pairs of name and value")
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-ss", required=True)
    parser.add_argument("--spef-ff", required=True)
    parser.add_argument("--func-sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--shift-sdc", default=os.path.join(ROOT, "constraints", "shift.sdc"))
    parser.add_argument("--shift-vars", default="", help="Tcl variables set before the shift SDC is read")
    parser.add_argument("--capture-sdc", help="also time the capture mode with this SDC")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "path_classes"))
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    lines, findings = [], []
    started = time.monotonic()
    try:
        spefs = {"SS": args.spef_ss, "FF": args.spef_ff}
        sdcs = {"func": args.func_sdc, "shift": args.shift_sdc}
        if args.capture_sdc:
            sdcs["capture"] = args.capture_sdc
        for path in [args.netlist, *spefs.values(), *sdcs.values()]:
            if not os.path.isfile(path):
                raise Unreadable(f"{path}: missing")
        shift_vars = tcl_variables(args.shift_vars)
        sessions = {}
        for mode, sdc in sdcs.items():
            for corner in CHECKS:
                sessions[(mode, corner)] = {
                    "PATHS_MODE": mode, "PATHS_CORNER": corner, "PATHS_NETLIST": os.path.abspath(args.netlist),
                    "PATHS_SPEF": os.path.abspath(spefs[corner]), "PATHS_SDC": os.path.abspath(sdc),
                    "PATHS_OUT": os.path.join(work, f"{mode}_{corner}.txt")}
                if mode == "shift" and shift_vars:
                    sessions[(mode, corner)]["PATHS_VARS"] = shift_vars
        sessions[("func", "FF")]["PATHS_BUFFERS"] = "1"
        done = run_sessions(sessions, work)
        with open(os.path.join(work, "sessions.txt"), "w") as handle:
            for (mode, corner), (_, seconds) in done.items():
                handle.write(f"{mode} {corner} {seconds:.0f} s\n")

        results, buffers, scan_inputs, scan_en, crossing_ends, synchronizers = {}, [], {}, set(), {}, {}
        for key, env in sessions.items():
            found = read_results(env["PATHS_OUT"], done[key][0])
            if key[0] == "shift":
                if found.scan_inputs is None or found.scan_en is None:
                    raise Unreadable(f"{env['PATHS_OUT']}: no count of scan inputs or state of scan_en")
                scan_inputs[key[1]] = found.scan_inputs
                scan_en.add(found.scan_en)
            if key[0] == "capture":
                crossing_ends.update(found.crossing_ends)
                if found.synchronizer["flops"] is None:
                    raise Unreadable(f"{env['PATHS_OUT']}: no count of the reset synchronizers' flip-flops")
                synchronizers[key[1]] = found.synchronizer
            results[key] = found.paths
            buffers += found.buffers
        if len(scan_en) != 1:
            raise Unreadable("scan_en is held at one corner of the shift mode and timed at the other")
        shift_held = scan_en != {"X"}
        for key in results:
            if key[0] != "shift" or not shift_held:
                results[key] = check_groups(results[key], sessions[key]["PATHS_OUT"])
        lines, findings = report(results, buffers, scan_inputs, shift_held, crossing_ends, synchronizers)
        lines.append(f"{len(sessions)} sta sessions in {time.monotonic() - started:.0f} s")
    except (Unreadable, OSError) as error:
        findings.append(f"can't run: {error}")
    lines += findings + [f"{'FAIL' if findings else 'PASS'} path_classes"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(os.path.join(work, "path_classes.txt"), "w") as handle:
        handle.write(text)
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
