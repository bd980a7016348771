#!/usr/bin/env python3
"""Chain paths between two abutted adp copies, timed flat and with the macro's Liberty views.

usage: flat_pair.py --netlist V --lef LEF --corner NAME SPEF LIB [--corner ...] [--work DIR]

Each corner (SS, TT or FF) comes with the macro's SPEF and Liberty view of that corner. The flat run
reads the macro's netlist for both copies with the kit's cells of the corner, each copy's SPEF by
read_spef -path, and the nets that join the copies' ports stitched from the two halves. The other run
takes the macro's view of the corner. Both read the same constraints with 5% OCV. Every path through a
west chain pin of the east copy must meet setup and hold at every corner given, and its slack must
agree within 10 ps between the two runs. The LEF abstract gives the west chain pins (est_in_*, pred_in_*):
the east copy must have as many, and each must have a timed path in both runs.
"""
import argparse
import os
import re
import subprocess
import sys

from lef import LefError, read_macro

TOLERANCE_PS = 10.0
TIME_OUT_S = 1200
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PAIR = os.path.join(ROOT, "scripts", "checks", "adp_pair.v")
COPIES = ("u_west", "u_east")


class Unreadable(Exception):
    pass


def read_port_nets(path):
    """The SPEF's units and, for each port of the macro, its net with names resolved."""
    names, units, nets = {}, [], {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                units.append(line.strip())
            elif words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2 and section is None:
                names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                section = {"name": words[1], "cap": float(words[2]), "conn": [], "cap_lines": [], "res_lines": [],
                           "port": None, "direction": None}
                part = None
            elif section is not None:
                if words[0] in ("*CONN", "*CAP", "*RES"):
                    part = words[0]
                elif words[0] == "*END":
                    if section["port"]:
                        nets[section["port"]] = section
                    section = None
                elif part == "*CONN":
                    if words[0] == "*P":
                        section["port"], section["direction"] = words[1], words[2]
                    section["conn"].append(words)
                elif part == "*CAP":
                    section["cap_lines"].append(words[1:])
                elif part == "*RES":
                    section["res_lines"].append(words[1:])
    if len(units) != 4 or not nets:
        raise Unreadable(f"{path}: no units or no port nets")

    def resolve(token):
        head, _, tail = token.partition(":")
        head = names.get(head, head)
        return f"{head}:{tail}" if tail else head

    for net in nets.values():
        net["name"] = resolve(net["name"])
        net["conn"] = [[words[0], resolve(words[1])] + words[2:] for words in net["conn"]]
        # A coupling capacitor counts to ground at the net's own node, which SPEF gives first, as sta
        # counts it by default
        net["cap_lines"] = [[resolve(words[0]), words[-1]] for words in net["cap_lines"]]
        net["res_lines"] = [[resolve(words[0]), resolve(words[1]), words[2]] for words in net["res_lines"]]
    return units, nets


def lef_chain_pins(path):
    """Names of the west chain pins of the macro's LEF abstract."""
    macro, _ = read_macro(path, "adp")
    pins = sorted(name for name in macro["pins"] if re.match(r"(est|pred)_in_", name))
    if not pins:
        raise Unreadable(f"{path}: no west chain pin (est_in_*, pred_in_*)")
    return pins


def pair_connections():
    """Top nets of the pair, each with its (copy, macro port) members; ports of the pair stand apart."""
    with open(PAIR) as handle:
        text = handle.read()
    wires = set(re.findall(r"wire\s+(?:\[\d+:\d+\]\s+)?(\w+);", text))
    members = {}
    for copy in COPIES:
        body = re.search(rf"adp\s+{copy}\s*\((.*?)\);", text, re.S).group(1)
        for port, net in re.findall(r"\.(\w+)\((\w+)\)", body):
            members.setdefault(net, []).append((copy, port))
    return wires, members


def write_top_spef(macro_spef, out_path):
    """One net for each top net of the pair, joining the port nets of the copies where their pins meet."""
    units, nets = read_port_nets(macro_spef)
    wires, members = pair_connections()
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "adp_pair"', '*DATE ""', '*VENDOR ""', '*PROGRAM "flat_pair.py"',
             '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []"] + units + [""]
    for top, joined in sorted(members.items()):
        bits = {}
        for copy, port in joined:
            for name in nets:
                match = re.fullmatch(rf"{port}(\[\d+\])?", name)
                if match:
                    bits.setdefault(match.group(1) or "", []).append((copy, name))
        # Chain and clock nets must have parasitics; other ports may go without, as a lone pin does
        if not bits:
            if re.match(r"(clk|est_|pred_)", joined[0][1]):
                raise Unreadable(f"{macro_spef}: no net for the ports joined by {top}")
            continue
        for bit, halves in sorted(bits.items()):
            net_name = top + bit
            # The copies' port pins meet in one node: the pair's port, or an inner node of a link
            junction = net_name if top not in wires else f"{net_name}:1"
            count = 1
            conn, caps, resistors, total = [], [], [], 0.0
            if top not in wires:
                conn.append(f"*P {net_name} {nets[halves[0][1]]['direction']}")
            for copy, port in halves:
                net = nets[port]
                total += net["cap"]
                rename = {port: junction}
                for words in net["cap_lines"] + net["res_lines"]:
                    for token in words[:-1]:
                        if token.startswith(net["name"] + ":") and token not in rename:
                            count += 1
                            rename[token] = f"{net_name}:{count}"
                conn += [" ".join(["*I", copy + "/" + words[1]] + words[2:])
                         for words in net["conn"] if words[0] == "*I"]
                for lines_out, lines_in in ((caps, net["cap_lines"]), (resistors, net["res_lines"])):
                    lines_out += [[rename.get(token, copy + "/" + token) for token in words[:-1]] + words[-1:]
                                  for words in lines_in]
            lines += [f"*D_NET {net_name} {total:g}", "*CONN"] + conn + ["*CAP"]
            lines += [f"{n} {' '.join(words)}" for n, words in enumerate(caps, 1)]
            lines += ["*RES"] + [f"{n} {' '.join(words)}" for n, words in enumerate(resistors, 1)]
            lines += ["*END", ""]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_sta(env, log_path, out_path, chain_pins):
    """Slack by check and pin of one run; a flat run must have annotated every net it reaches in full."""
    if os.path.exists(out_path):
        os.remove(out_path)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["sta", "-threads", "4", "-no_init", "-exit", "scripts/checks/flat_pair.tcl"],
                                    cwd=ROOT, env=dict(os.environ, **env), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_OUT_S)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"sta took over {TIME_OUT_S} s (log {log_path})")
    if result.returncode != 0:
        with open(log_path) as handle:
            errors = [line.strip() for line in handle if line.startswith("Error")]
        reason = f": {errors[-1]}" if errors else ""
        raise Unreadable(f"sta exited with {result.returncode}{reason} (log {log_path})")
    if env["PAIR_MODE"] == "flat":
        with open(log_path) as handle:
            partial = re.findall(r"Found (\d+) partially unannotated drivers", handle.read())
        if partial != ["0"]:
            raise Unreadable(f"{log_path}: nets partly without parasitics ({partial or 'no report'})")
    slacks = {}
    with open(out_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                raise Unreadable(f"{out_path}: unparsed line {line.strip()!r}")
            slacks[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
    if len(slacks) != 2 * len(chain_pins):
        raise Unreadable(f"{out_path}: {len(slacks)} results, not {2 * len(chain_pins)}")
    stray = sorted({pin for _, pin in slacks} ^ set(chain_pins))
    if stray:
        raise Unreadable(f"{out_path}: chain pins of the netlist and the LEF differ in {', '.join(stray[:4])}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SPEF", "LIB"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "flat_pair"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    findings = 0
    try:
        for name, spef, lib in args.corner:
            if name not in ("SS", "TT", "FF"):
                raise Unreadable(f"corner {name}: not SS, TT or FF")
            for path in (args.netlist, args.lef, spef, lib):
                if not os.path.isfile(path):
                    raise Unreadable(f"{path}: missing")
        chain_pins = lef_chain_pins(args.lef)
        for corner, spef, lib in args.corner:
            spef = os.path.abspath(spef)
            work = os.path.abspath(args.work)
            top_spef = os.path.join(work, f"pair_{corner}.spef")
            write_top_spef(spef, top_spef)
            results = {}
            for mode in ("flat", "views"):
                out = os.path.join(work, f"{mode}_{corner}.txt")
                env = {"PAIR_MODE": mode, "PAIR_CORNER": corner, "PAIR_NETLIST": os.path.abspath(args.netlist),
                       "PAIR_SPEF": spef, "PAIR_TOP_SPEF": top_spef, "PAIR_OUT": out,
                       "PAIR_LIB": os.path.abspath(lib), "PAIR_CHAIN_PINS": str(len(chain_pins))}
                results[mode] = run_sta(env, os.path.join(work, f"{mode}_{corner}.log"), out, chain_pins)

            for check in ("setup", "hold"):
                worst = {"flat": None, "views": None}
                spread = 0.0
                paths = 0
                for key in sorted(results["flat"]):
                    if key[0] != check:
                        continue
                    flat, views = results["flat"][key], results["views"].get(key)
                    if flat is None or views is None:
                        print(f"{corner} {check} {key[1]}: no path (flat {flat}, views {views})")
                        findings += 1
                        continue
                    paths += 1
                    for mode, slack in (("flat", flat), ("views", views)):
                        worst[mode] = slack if worst[mode] is None else min(worst[mode], slack)
                        if slack < 0:
                            print(f"{corner} {check} {key[1]}: {mode} slack {slack:.1f} ps")
                            findings += 1
                    spread = max(spread, abs(flat - views))
                    if abs(flat - views) > TOLERANCE_PS:
                        print(f"{corner} {check} {key[1]}: flat {flat:.1f} ps, views {views:.1f} ps, "
                              f"{views - flat:+.1f} ps apart")
                        findings += 1
                print(f"{corner} {check}: {paths} chain paths, worst slack flat {worst['flat']} ps, "
                      f"views {worst['views']} ps, widest gap {spread:.1f} ps")
                if paths != len(chain_pins):
                    print(f"{corner} {check}: {paths} chain paths for the {len(chain_pins)} west chain pins "
                          f"of the LEF")
                    findings += 1
    except (Unreadable, LefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"can't run: {error}")
        findings += 1
    print(f"{'FAIL' if findings else 'PASS'} flat_pair")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
