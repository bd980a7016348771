#!/usr/bin/env python3
"""Worst setup slack at SS and hold slack at FF of the routed adp by path class, and where the hold buffers are.

usage: path_classes.py --netlist V --spef-ss SPEF --spef-ff SPEF [--func-sdc SDC] [--shift-sdc SDC] [--work DIR]
"""
import argparse
import collections
import os
import re
import subprocess
import sys
import time

TIME_OUT_S = 1200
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


# Path classes, first match wins
CLASSES = [
    ("clock crossings", lambda path: "-" not in (path.launch, path.capture) and path.launch != path.capture),
    ("scan stitching", lambda path: path.end.endswith("/SI") or path.end.startswith("scan_lockup_")),
    ("chain ports", lambda path: path.group == "chain" or chain_output(path.end)),
    ("resets", lambda path: path.group == "unclocked" or within(path.end, "u_rst_core", "u_rst_apb")),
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
OTHER = "other"
SHIFT = "shift mode"


def classify(path):
    for name, rule in CLASSES:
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


def start_sessions(sessions, work):
    """One sta a session, all at once; each has a single thread, so four sessions take four."""
    running = {}
    for key, env in sessions.items():
        log_path = os.path.join(work, f"{key[0]}_{key[1]}.log")
        if os.path.exists(env["PATHS_OUT"]):
            os.remove(env["PATHS_OUT"])
        with open(log_path, "w") as log:
            running[key] = (subprocess.Popen(["sta", "-threads", "1", "-no_init", "-exit", SCRIPT], cwd=ROOT,
                                             env=dict(os.environ, **env), stdout=log, stderr=subprocess.STDOUT),
                            log_path)
    return running


def wait_sessions(running):
    deadline = time.monotonic() + TIME_OUT_S
    try:
        for process, log_path in running.values():
            try:
                process.wait(timeout=max(1.0, deadline - time.monotonic()))
            except subprocess.TimeoutExpired:
                raise Unreadable(f"sta took over {TIME_OUT_S} s (log {log_path})")
            if process.returncode != 0:
                raise Unreadable(f"sta exited with {process.returncode} (log {log_path})")
    finally:
        for process, _ in running.values():
            if process.poll() is None:
                process.kill()
                process.wait()


def read_results(path, log_path):
    paths, buffers, scan_inputs = [], [], None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "done":
        raise Unreadable(f"{path}: cut short (log {log_path})")
    for line in lines[:-1]:
        words = line.split()
        if len(words) == 8 and words[0] == "path" and re.fullmatch(r"-?\d+\.\d+", words[5]):
            paths.append(Path(*words[1:5], float(words[5]), *words[6:]))
        elif len(words) == 4 and words[0] == "buffer":
            buffers.append(tuple(words[1:]))
        elif len(words) == 2 and words[0] == "scan_inputs" and words[1].isdigit():
            scan_inputs = int(words[1])
        else:
            raise Unreadable(f"{path}: unparsed line {line.strip()!r}")
    if not paths:
        raise Unreadable(f"{path}: no timed endpoint (log {log_path})")
    return paths, buffers, scan_inputs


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


def report(results, buffers, scan_inputs):
    """Table lines and findings."""
    worst = collections.defaultdict(dict)
    ends = collections.defaultdict(set)
    timed = set()
    for (mode, corner), paths in results.items():
        for path in paths:
            name = SHIFT if mode == "shift" else classify(path)
            ends[name].add(path.end)
            if mode == "func":
                timed.add(path.end)
            best = worst[name].get(corner)
            if best is None or path.slack < best.slack:
                worst[name][corner] = path

    names = [name for name, _ in CLASSES] + [OTHER, SHIFT]
    lines = [f"{'class':<20}{'endpoints':>10}{'setup SS (ps)':>15}{'hold FF (ps)':>14}"]
    for name in names:
        lines.append(f"{name:<20}{len(ends[name]):>10}{slack_text(worst[name].get('SS')):>15}"
                     f"{slack_text(worst[name].get('FF')):>14}")
    lines.append(f"{len(timed)} timed endpoints in functional mode, {len(ends[OTHER])} of them in no named class")
    findings = []
    for corner, total in scan_inputs.items():
        count = len({path.end for path in results[("shift", corner)] if path.end.endswith("/SI")})
        lines.append(f"shift mode at {corner}: {count} of {total} scan inputs (SI) timed")
        if count != total:
            findings.append(f"shift mode: {total - count} of {total} scan inputs (SI) not timed at {corner}")
    lines.append("")
    lines.append("worst paths")
    for name in names:
        if not ends[name] and name != OTHER:
            findings.append(f"{name}: no timed endpoint")
        for corner, check in CHECKS.items():
            path = worst[name].get(corner)
            if path is None:
                continue
            lines.append(f"{name:<20}{check:<6} {path.start} -> {path.end}")
            if path.slack < 0:
                findings.append(f"{name}: {check} slack {path.slack:.1f} ps at {corner}, {path.start} -> {path.end}")

    lines += [""] + buffer_table(buffers)
    return lines, findings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-ss", required=True)
    parser.add_argument("--spef-ff", required=True)
    parser.add_argument("--func-sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--shift-sdc", default=os.path.join(ROOT, "constraints", "shift.sdc"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "path_classes"))
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    lines, findings = [], []
    started = time.monotonic()
    try:
        for path in (args.netlist, args.spef_ss, args.spef_ff, args.func_sdc, args.shift_sdc):
            if not os.path.isfile(path):
                raise Unreadable(f"{path}: missing")
        spefs = {"SS": args.spef_ss, "FF": args.spef_ff}
        sdcs = {"func": args.func_sdc, "shift": args.shift_sdc}
        sessions = {}
        for mode in ("func", "shift"):
            for corner in CHECKS:
                sessions[(mode, corner)] = {
                    "PATHS_MODE": mode, "PATHS_CORNER": corner, "PATHS_NETLIST": os.path.abspath(args.netlist),
                    "PATHS_SPEF": os.path.abspath(spefs[corner]), "PATHS_SDC": os.path.abspath(sdcs[mode]),
                    "PATHS_OUT": os.path.join(work, f"{mode}_{corner}.txt")}
        sessions[("func", "FF")]["PATHS_BUFFERS"] = "1"
        running = start_sessions(sessions, work)
        wait_sessions(running)
        results, buffers, scan_inputs = {}, [], {}
        for key, env in sessions.items():
            paths, found, count = read_results(env["PATHS_OUT"], running[key][1])
            if key[0] == "shift":
                if count is None:
                    raise Unreadable(f"{env['PATHS_OUT']}: no count of scan inputs")
                scan_inputs[key[1]] = count
            results[key] = check_groups(paths, env["PATHS_OUT"]) if key[0] == "func" else paths
            buffers += found
        lines, findings = report(results, buffers, scan_inputs)
        lines.append(f"4 sta sessions in {time.monotonic() - started:.0f} s")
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
