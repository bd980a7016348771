#!/usr/bin/env python3
"""Port paths of adp in one mode, timed flat and with the mode's Liberty model, agree at every corner.

usage: model_ports.py --mode MODE --netlist V --corner NAME SPEF LIB [--corner ...]
                      [--expect PATTERN ...] [--expect-setup PATTERN ...] [--sdc SDC] [--vars "NAME VALUE ..."]
                      [--work DIR] [--threads N]

A pattern names ports with * and ?, and bus bits with [N] or [N:M] (apb_paddr[7:2]). --expect gives the
pins that the mode times for setup and hold, --expect-setup those that it times for setup alone.
"""
import argparse
import os
import re
import subprocess
import sys
import time

TOLERANCE_PS = 10.0
TIME_OUT_S = 1800
MOST_THREADS = 4
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = "scripts/checks/model_ports.tcl"
DELAYS = {"setup": "max", "hold": "min"}
RUNS = {"flat": "flat", "model": "with the model"}
# Worst check and worst bound (set_max_delay) of each port, for the longest and the shortest paths
KINDS = ("max", "min", "bound_max", "bound_min")


class Unreadable(Exception):
    pass


def netlist_ports(path):
    """Declarations (direction, range, name) of module adp's ports, in the order of its header."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+adp\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Unreadable(f"{path}: no module adp")
    header = [name.strip() for name in module.group(1).split(",")]
    declared = {}
    for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);",
                                            module.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, bus)
    missing = [name for name in header if name not in declared]
    if missing or not header:
        raise Unreadable(f"{path}: ports without a declaration: {', '.join(missing[:4]) or 'no ports'}")
    return [(declared[name][0], declared[name][1], name) for name in header]


def port_bits(declarations):
    bits = []
    for _, bus, name in declarations:
        if not bus:
            bits.append(name)
            continue
        high, low = (int(number) for number in bus[1:-1].split(":"))
        step = -1 if high >= low else 1
        bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return bits


def write_wrapper(declarations, path):
    """One instance of adp under a top with the same ports, for the model run."""
    names = [name for _, _, name in declarations]
    lines = ["module adp_wrapper (" + ", ".join(names) + ");"]
    lines += [f"  {direction} {bus + ' ' if bus else ''}{name};" for direction, bus, name in declarations]
    lines += ["  adp u_adp (" + ", ".join(f".{name}({name})" for name in names) + ");", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def pattern_regex(pattern):
    parts = []
    for token in re.findall(r"\[\d+(?::\d+)?\]|\*|\?|[^*?\[]+|\[", pattern):
        if token == "*":
            parts.append(".*")
        elif token == "?":
            parts.append(".")
        elif re.fullmatch(r"\[\d+(?::\d+)?\]", token):
            ends = [int(number) for number in token[1:-1].split(":")]
            bits = range(min(ends), max(ends) + 1)
            parts.append(r"\[(?:" + "|".join(str(bit) for bit in bits) + r")\]")
        else:
            parts.append(re.escape(token))
    return re.compile("".join(parts))


def expected_pins(patterns, bits):
    pins = set()
    for pattern in patterns:
        regex = pattern_regex(pattern)
        matched = {bit for bit in bits if regex.fullmatch(bit)}
        if not matched:
            raise Unreadable(f"expected pattern {pattern}: matches no port of the netlist")
        pins |= matched
    return pins


def tcl_variables(text):
    words = text.split()
    if len(words) % 2 or not all(re.fullmatch(r"\w+", name) for name in words[::2]):
        raise Unreadable(f"--vars {text!r}: not pairs of name and value")
    return " ".join(words)


def run_sta(env, log_path, out_path, bits, threads):
    """Clock arrivals and, by delay and port, the worst slack with its kind of check and the path's other end."""
    if os.path.exists(out_path):
        os.remove(out_path)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["sta", "-threads", str(threads), "-no_init", "-exit", SCRIPT], cwd=ROOT,
                                    env=dict(os.environ, **env), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_OUT_S)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"sta took over {TIME_OUT_S} s (log {log_path})")
    with open(log_path) as handle:
        log_text = handle.read()
    errors = [line.strip() for line in log_text.splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors:
        reason = f": {errors[-1]}" if errors else ""
        raise Unreadable(f"sta exited with {result.returncode}{reason} (log {log_path})")
    # An instance without a cell would be linked as a black box, which times nothing
    boxes = re.findall(r"Creating black box for (\S+?)\.?$", log_text, re.M)
    if boxes:
        raise Unreadable(f"{log_path}: no cell for {', '.join(boxes[:4])}")
    if env["PORTS_RUN"] == "flat":
        partial = re.findall(r"Found (\d+) partially unannotated drivers", log_text)
        if partial != ["0"]:
            raise Unreadable(f"{log_path}: nets partly without parasitics ({partial or 'no report'})")
    arrivals, slacks = {}, {}
    with open(out_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "arrival":
                arrivals[words[1]] = float(words[2])
            elif len(words) == 3 and words[0] in KINDS and words[2] == "none":
                slacks[(words[0], words[1])] = None
            elif len(words) == 5 and words[0] in KINDS:
                slacks[(words[0], words[1])] = (float(words[2]), words[3], words[4])
            else:
                raise Unreadable(f"{out_path}: unparsed line {line.strip()!r}")
    wanted = {(kind, bit) for kind in KINDS for bit in bits}
    if set(slacks) != wanted:
        stray = sorted(bit for _, bit in set(slacks) ^ wanted)
        raise Unreadable(f"{out_path}: ports other than the netlist's: {', '.join(stray[:4])}")
    return arrivals, slacks


def compare(label, check, bits, expected, flat, model):
    """Findings, counts and the largest difference of one check at one corner."""
    delay = DELAYS[check]
    findings, notes = [], []
    timed = {"flat": 0, "model": 0}
    both, largest, worst = 0, None, {"flat": None, "model": None}
    others, other_largest = 0, None
    for bit in bits:
        results = {"flat": flat[(delay, bit)], "model": model[(delay, bit)]}
        for run, result in results.items():
            if result and bit in expected:
                timed[run] += 1
        if not results["flat"] and not results["model"]:
            if bit in expected:
                findings.append(f"{label} {check} {bit}: expected, no path in either run")
            continue
        # Pins outside the mode's own are shown but not judged, but for a violation
        judged, prefix = (findings, "") if bit in expected else (notes, "not judged, outside the mode's pins: ")
        if not results["flat"] or not results["model"]:
            present = "flat" if results["flat"] else "model"
            slack, kind, other = results[present]
            judged.append(f"{prefix}{label} {check} {bit}: timed {RUNS[present]} ({slack:.2f} ps, {kind} at "
                          f"{other}), not {RUNS['model' if present == 'flat' else 'flat']}")
            continue
        (flat_slack, kind, other), (model_slack, model_kind, _) = results["flat"], results["model"]
        for run, slack in (("flat", flat_slack), ("model", model_slack)):
            if slack < 0:
                findings.append(f"{label} {check} {bit}: slack {slack:.2f} ps {RUNS[run]}")
        gap = abs(model_slack - flat_slack)
        if gap > TOLERANCE_PS:
            judged.append(f"{prefix}{label} {check} {bit}: flat {flat_slack:.2f} ps ({kind} at {other}), model "
                          f"{model_slack:.2f} ps ({model_kind}), {model_slack - flat_slack:+.2f} ps apart")
        if bit not in expected:
            others += 1
            if other_largest is None or gap > other_largest[0]:
                other_largest = (gap, bit)
            continue
        both += 1
        for run, slack in (("flat", flat_slack), ("model", model_slack)):
            worst[run] = slack if worst[run] is None else min(worst[run], slack)
        if largest is None or gap > largest[0]:
            largest = (gap, bit)
    lines = [f"{label} {check}: {timed['flat']} pins timed flat, {timed['model']} with the model, "
             f"{len(expected)} expected"]
    if largest:
        lines.append(f"{label} {check}: {both} of the mode's ports timed in both runs, largest difference {largest[0]:.2f} ps at "
                     f"{largest[1]}, worst slack {worst['flat']:.2f} ps flat and {worst['model']:.2f} ps with "
                     f"the model")
    else:
        lines.append(f"{label} {check}: no port of the mode's timed in both runs")
    if other_largest:
        lines.append(f"{label} {check}: {others} other ports timed in both runs and not judged, largest "
                     f"difference {other_largest[0]:.2f} ps at {other_largest[1]}")
    rows, violated = bound_rows(label, check, bits, flat, model)
    return notes + lines + rows, findings + violated


def bound_rows(label, check, bits, flat, model):
    """Bounds that ignore clock latency are shown, not judged: a Liberty arc holds the latency that they leave
    out. A violated bound is a finding of sign-off's, which times the layout flat."""
    key = "bound_" + DELAYS[check]
    pairs = [(bit, flat[(key, bit)], model[(key, bit)]) for bit in bits if flat[(key, bit)] or model[(key, bit)]]
    if not pairs:
        return [], []
    gaps = [(abs(model_result[0] - flat_result[0]), bit) for bit, flat_result, model_result in pairs
            if flat_result and model_result]
    violated = [f"{label} {check} {bit}: bound missed by {-result[0]:.2f} ps flat" for bit, result, _ in pairs
                if result and result[0] < 0]
    text = f"{label} {check}: {len(pairs)} ports with bounds (set_max_delay), not judged"
    if gaps:
        gap, bit = max(gaps)
        text += f", largest difference {gap:.2f} ps at {bit}"
    return [text], violated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mode", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SPEF", "LIB"))
    parser.add_argument("--expect", nargs="+", action="extend", default=[], metavar="PATTERN")
    parser.add_argument("--expect-setup", nargs="+", action="extend", default=[], metavar="PATTERN")
    parser.add_argument("--sdc", help="the mode's constraints (default constraints/MODE.sdc)")
    parser.add_argument("--vars", default="", help="Tcl variables set before the SDC is read")
    parser.add_argument("--work", help="work folder (default build/checks/model_ports/MODE)")
    parser.add_argument("--threads", type=int, default=MOST_THREADS, help=f"threads of each sta session, at most "
                        f"{MOST_THREADS}")
    args = parser.parse_args()
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "checks", "model_ports", args.mode))
    sdc = os.path.abspath(args.sdc or os.path.join(ROOT, "constraints", f"{args.mode}.sdc"))
    findings = 0
    try:
        os.makedirs(work, exist_ok=True)
        for name, spef, lib in args.corner:
            if name not in ("SS", "TT", "FF"):
                raise Unreadable(f"corner {name}: not SS, TT or FF")
            for path in (args.netlist, sdc, spef, lib):
                if not os.path.isfile(path):
                    raise Unreadable(f"{path}: missing")
        if not 1 <= args.threads <= MOST_THREADS:
            raise Unreadable(f"--threads {args.threads}: not 1 to {MOST_THREADS}")
        variables = tcl_variables(args.vars)
        declarations = netlist_ports(args.netlist)
        bits = port_bits(declarations)
        expected = {"hold": expected_pins(args.expect, bits)}
        expected["setup"] = expected["hold"] | expected_pins(args.expect_setup, bits)
        wrapper = os.path.join(work, "wrapper.v")
        write_wrapper(declarations, wrapper)

        for corner, spef, lib in args.corner:
            label = f"{args.mode} {corner}"
            common = {"PORTS_CORNER": corner, "PORTS_SDC": sdc, "PORTS_VARIABLES": variables}
            started = time.monotonic()
            arrivals, flat = run_sta(dict(common, PORTS_RUN="flat", PORTS_NETLIST=os.path.abspath(args.netlist),
                                          PORTS_SPEF=os.path.abspath(spef),
                                          PORTS_OUT=os.path.join(work, f"flat_{corner}.txt")),
                                     os.path.join(work, f"flat_{corner}.log"),
                                     os.path.join(work, f"flat_{corner}.txt"), bits, args.threads)
            middle = time.monotonic()
            _, model = run_sta(dict(common, PORTS_RUN="model", PORTS_LIB=os.path.abspath(lib), PORTS_WRAPPER=wrapper,
                                    PORTS_ARRIVALS=" ".join(f"{clock} {value}" for clock, value in arrivals.items()),
                                    PORTS_OUT=os.path.join(work, f"model_{corner}.txt")),
                               os.path.join(work, f"model_{corner}.log"),
                               os.path.join(work, f"model_{corner}.txt"), bits, args.threads)
            shown = ", ".join(f"{clock} {value:.2f} ps" for clock, value in sorted(arrivals.items()))
            print(f"{label}: port delays counted from the mean clock arrival ({shown}); flat run "
                  f"{middle - started:.0f} s, model run {time.monotonic() - middle:.0f} s")
            for check in DELAYS:
                lines, found = compare(label, check, bits, expected[check], flat, model)
                print("\n".join(found + lines))
                findings += len(found)
    except (Unreadable, OSError, ValueError) as error:
        print(f"can't run: {error}")
        findings += 1
    print(f"{'FAIL' if findings else 'PASS'} model_ports")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
