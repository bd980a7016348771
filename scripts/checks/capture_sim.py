#!/usr/bin/env python3
"""Capture-mode run of a stitched adp netlist with the memories' read data unknown, against the capture masks.

usage: capture_sim.py --simulator COMMAND --netlist V --masks FILE [--work DIR] [--time-out S]
"""
import argparse
import os
import random
import sys

from capture_masks import CaptureError, macro_outputs, plain
from netlist import Netlist, NetlistError
from scan_shift import CHAINS, walk
from sim import MACRO_MODELS, ROOT, SimulationError, simulate, write_cell_models

TIME_OUT_S = 1800
BENCH = os.path.join(ROOT, "scripts", "checks", "capture_sim_tb.sv")
MAX_STEPS = 65536
LISTED = 20

PATTERNS = 20
# A shift edge in place of the first capture proves the decode of the unloaded bits
CAPTURES = ["shift"] + ["clk", "apb_pclk"] * PATTERNS
CLOCKS = {"clk": 1, "apb_pclk": 2, "shift": 3}


class CheckError(Exception):
    pass


def read_masks(path):
    registers, ports = set(), set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                if line.startswith("port "):
                    ports.add(line[5:].strip())
                else:
                    registers.add(line)
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"can't read the masks: {error}")
    if not registers:
        raise CheckError(f"{path}: no register named")
    return registers, ports


def clock_of(drivers, net):
    """Clock port that reaches a register's clock pin through buffers, inverters and clock gates."""
    for _ in range(1000):
        if net in ("clk", "apb_pclk"):
            return net
        cell, _, pins = drivers.get(net, ("", "", {}))
        if cell.startswith(("BUF", "HB", "INV", "CKINV", "assign")):
            net = pins.get("A")
        elif cell.startswith("ICG"):
            net = pins.get("CLK")
        else:
            return None
    return None


def reads_module(netlist, macros):
    """A module that forces every memory output pin unknown while its input is high."""
    lines = []
    for cell, name, pins in netlist.instances:
        if cell in macros:
            for pin in sorted(set(pins) & macros[cell][0]):
                if pins[pin]:
                    lines.append(f"capture_sim_tb.dut.{name} .{pin}")
    if not lines:
        raise CheckError("no memory macro with a connected output pin")
    forces = "".join(f"            force {target} = 'x;\n" for target in lines)
    releases = "".join(f"            release {target};\n" for target in lines)
    return ("module capture_sim_reads (input logic unknown);\n\n"
            "    always @(unknown)\n"
            "        if (unknown) begin\n" + forces +
            "        end else begin\n" + releases +
            "        end\n\n"
            "endmodule\n"), len(lines)


def schedule(length, bits):
    """Steps of (scan_in, scan_en, clocks, reads unknown), and each capture with its step and the bits shifted in
    before it."""
    steps, captures = [], []
    for kind in CAPTURES:
        load = [bits.getrandbits(CHAINS) for _ in range(length)]
        steps += [(value, 1, 3, 0) for value in load]
        shift = kind == "shift"
        steps.append((0, int(shift), 0, int(not shift)))
        steps.append((0, int(shift), CLOCKS[kind], int(not shift)))
        captures.append((kind, len(steps) - 1, load))
    steps += [(bits.getrandbits(CHAINS), 1, 3, 0) for _ in range(length)]
    return steps, captures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--masks", required=True)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "capture_sim"))
    parser.add_argument("--time-out", type=float, default=TIME_OUT_S, help="seconds for the simulator")
    args = parser.parse_args()
    findings = 0

    # Chains, memories and masks
    try:
        masks, ports = read_masks(args.masks)
        netlist = Netlist(args.netlist)
        drivers = netlist.drivers()
        macros = macro_outputs()
        reads, forced = reads_module(netlist, macros)
    except (CheckError, CaptureError, NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"can't run: {error}")
        print("FAIL capture_sim")
        return 1
    chains = {}
    for chain in range(CHAINS):
        registers, inversions, problem = walk(drivers, chain)
        if problem or not registers:
            print(f"chain {chain}: {problem or 'no register'}")
            findings += 1
        else:
            chains[chain] = ([plain(name) for name in reversed(registers)], inversions % 2)
    flops = {plain(name): pins.get("CLK") for cell, name, pins in netlist.instances if cell.startswith("SDF")}
    on_chains = {name for names, _ in chains.values() for name in names}
    if set(flops) - on_chains:
        print(f"{len(set(flops) - on_chains)} of {len(flops)} scan flops are on no chain, so their capture "
              f"can't be read")
        findings += 1
    if findings:
        print("FAIL capture_sim")
        return 1
    strangers = sorted(masks - on_chains)
    for name in strangers[:LISTED]:
        print(f"{name}: in the masks but no scan register of {args.netlist}")
    if len(strangers) > LISTED:
        print(f"... and {len(strangers) - LISTED} more masks names that are no scan register")
    findings += bool(strangers)
    if ports:
        print(f"{len(ports)} output ports in the masks, which this run does not observe")

    # Load, capture and unload
    length = max(len(names) for names, _ in chains.values())
    steps, captures = schedule(length, random.Random(1))
    if len(steps) > MAX_STEPS:
        print(f"can't run: {len(steps)} steps, the bench holds {MAX_STEPS}")
        print("FAIL capture_sim")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    steps_path = os.path.join(work, "steps.hex")
    record_path = os.path.join(work, "record.txt")
    reads_path = os.path.join(work, "reads.sv")
    with open(steps_path, "w") as handle:
        handle.write("".join(f"{value | enable << 8 | clocks << 9 | unknown << 11:03x}\n"
                             for value, enable, clocks, unknown in steps))
    with open(reads_path, "w") as handle:
        handle.write(reads)
    if os.path.exists(record_path):
        os.remove(record_path)
    try:
        models = os.path.join(work, "cells.v")
        write_cell_models(models)
        simulate(args.simulator, MACRO_MODELS + [models, os.path.abspath(args.netlist), reads_path, BENCH],
                 "capture_sim_tb", [f"+steps={steps_path}", f"+record={record_path}", f"+count={len(steps)}"],
                 os.path.join(work, "sim.log"), args.time_out)
        with open(record_path) as handle:
            record = [line.strip() for line in handle]
    except (SimulationError, OSError) as error:
        print(f"can't run: {error}")
        print("FAIL capture_sim")
        return 1
    if len(record) != len(steps) or any(len(line) != CHAINS or set(line) - set("01xz") for line in record):
        print(f"{record_path}: not {len(steps)} lines of {CHAINS} bits")
        print("FAIL capture_sim")
        return 1
    print(f"{len(flops)} scan registers on {CHAINS} chains, {forced} memory output pins unknown in each capture")

    # After the capture edge scan_out shows the register nearest to it, then one register further in each cycle.
    # A bit is compared as scan_out would show it, so each register's inversions drop out.
    seen_x = {kind: set() for kind in CLOCKS}
    changed = {kind: set() for kind in CLOCKS}
    patterns = {kind: 0 for kind in CLOCKS}
    misread = 0
    for kind, step, load in captures:
        patterns[kind] += 1
        for chain, (names, inverts) in sorted(chains.items()):
            column = CHAINS - 1 - chain
            loaded = [str(((load[len(load) - 1 - index] >> chain) & 1) ^ inverts) for index in range(len(names))]
            captured = [record[step + len(names) - 1 - index][column] for index in range(len(names))]
            if kind == "shift":
                expected = [str(((steps[step][0] >> chain) & 1) ^ inverts)] + loaded[:-1]
                wrong = [index for index in range(len(names)) if captured[index] != expected[index]]
                if wrong:
                    index = wrong[0]
                    print(f"shift in place of a capture, chain {chain}: {len(wrong)} of {len(names)} registers "
                          f"differ from their predecessor's bit, first {names[index]} (seen {captured[index]}, "
                          f"expected {expected[index]})")
                    misread += 1
                continue
            for index, name in enumerate(names):
                if captured[index] not in "01":
                    seen_x[kind].add(name)
                elif captured[index] != loaded[index]:
                    changed[kind].add(name)
    if patterns["shift"] and not misread:
        print("shift in place of a capture: every register took its predecessor's bit")
    findings += misread

    # Against the masks
    clocks = {name: clock_of(drivers, net) for name, net in flops.items()}
    for kind in ("clk", "apb_pclk"):
        unlisted = sorted(seen_x[kind] - masks)
        for name in unlisted[:LISTED]:
            print(f"{name}: captured X on {kind}, not in the masks")
        if len(unlisted) > LISTED:
            print(f"... and {len(unlisted) - LISTED} more unlisted registers that captured X on {kind}")
        findings += bool(unlisted)
        print(f"{kind} capture, {patterns[kind]} patterns: "
              f"{sum(clock == kind for clock in clocks.values())} registers captured, {len(changed[kind])} changed, "
              f"{len(seen_x[kind])} X captured, {len(seen_x[kind] & masks)} of them listed, "
              f"{len(masks - seen_x[kind])} listed never X")
    if not seen_x["clk"]:
        print("no register captured X on clk, so the unknown read data reached nothing")
        findings += 1
    with open(os.path.join(work, "captured_x.txt"), "w") as handle:
        handle.write("".join(f"{kind} {name}{'' if name in masks else ' unlisted'}\n"
                             for kind in ("clk", "apb_pclk") for name in sorted(seen_x[kind])))
    print(f"{'FAIL' if findings else 'PASS'} capture_sim")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
