#!/usr/bin/env python3
"""Shifts a pattern through the eight scan chains of a stitched adp netlist and checks it at scan_out.

usage: scan_shift.py --simulator COMMAND --netlist V [--work DIR]

Each chain is traced back from scan_out[i] to scan_in[i] through buffers, inverters, lockup latches
and scan flops, which gives its length in registers and whether it inverts (SDFH has only QN). The
bench then shifts random bits with scan_en and scan_mode high and both clocks at 10 ns, from unknown
register states, and every chain must return its input that many cycles later, inverted if it inverts.
"""
import argparse
import os
import random
import sys

from netlist import Netlist, NetlistError
from sim import MACRO_MODELS, ROOT, SimulationError, simulate, write_cell_models

CHAINS = 8
MARGIN_CYCLES = 200
TIME_OUT_S = 1800
BENCH = os.path.join(ROOT, "scripts", "checks", "scan_shift_tb.sv")


def walk(drivers, chain):
    """Scan flops from scan_out[chain] back to scan_in[chain], the inversions on the way and the reason it can't
    be followed."""
    net, registers, inversions = f"scan_out[{chain}]", [], 0
    for _ in range(1_000_000):
        if net == f"scan_in[{chain}]":
            return registers, inversions, None
        if net not in drivers:
            return registers, inversions, f"nothing drives {net}"
        cell, name, pins = drivers[net]
        if cell.startswith("SDFH") and pins.get("QN") == net:
            registers.append(name)
            inversions, net = inversions + 1, pins.get("SI")
        elif cell.startswith(("DLL", "DHL")) and pins.get("Q") == net:
            net = pins.get("D")
        elif cell.startswith(("BUF", "HB", "assign")):
            net = pins.get("A")
        elif cell.startswith(("INV", "CKINV")):
            inversions, net = inversions + 1, pins.get("A")
        else:
            return registers, inversions, f"{name} ({cell}) drives {net}, which a chain can't pass"
        if not net:
            return registers, inversions, f"{name} ({cell}) has its chain input open"
    return registers, inversions, "the chain doesn't end"


def trace(drivers, chain):
    """Registers and inversions from scan_in[chain] to scan_out[chain], or the reason it can't be followed."""
    registers, inversions, problem = walk(drivers, chain)
    return len(registers), inversions % 2 if problem is None else inversions, problem


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    args = parser.parse_args()
    findings = 0

    try:
        netlist = Netlist(args.netlist)
        drivers = netlist.drivers()
    except (NetlistError, OSError) as error:
        print(f"can't read the netlist: {error}")
        print("FAIL scan_shift")
        return 1
    chains = {}
    for chain in range(CHAINS):
        length, inverts, problem = trace(drivers, chain)
        if problem or length == 0:
            print(f"chain {chain}: {problem or 'no register'}")
            findings += 1
        else:
            chains[chain] = (length, inverts)
    flops = sum(1 for cell, _, _ in netlist.instances if cell.startswith("SDF"))
    if flops != sum(length for length, _ in chains.values()):
        print(f"{flops - sum(length for length, _ in chains.values())} of {flops} scan flops are on no chain")
        findings += 1
    if findings:
        print("FAIL scan_shift")
        return 1

    # Random bits in, one byte a cycle for the eight chains
    cycles = max(length for length, _ in chains.values()) + MARGIN_CYCLES
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    pattern_path = os.path.join(work, "pattern.hex")
    record_path = os.path.join(work, "record.txt")
    bits = random.Random(1)
    pattern = [bits.getrandbits(CHAINS) for _ in range(cycles)]
    with open(pattern_path, "w") as handle:
        handle.write("".join(f"{value:02x}\n" for value in pattern))
    if os.path.exists(record_path):
        os.remove(record_path)
    try:
        models = os.path.join(work, "cells.v")
        write_cell_models(models)
        simulate(args.simulator, MACRO_MODELS + [models, os.path.abspath(args.netlist), BENCH], "scan_shift_tb",
                 [f"+pattern={pattern_path}", f"+record={record_path}", f"+cycles={cycles}"],
                 os.path.join(work, "sim.log"), TIME_OUT_S)
        with open(record_path) as handle:
            record = [line.strip() for line in handle]
    except (SimulationError, OSError) as error:
        print(f"can't run: {error}")
        print("FAIL scan_shift")
        return 1
    if len(record) != cycles or any(len(line) != CHAINS for line in record):
        print(f"{record_path}: {len(record)} lines of {CHAINS} bits, not {cycles}")
        print("FAIL scan_shift")
        return 1

    # After the rising edge of cycle k, scan_out shows the bit shifted in at cycle k - length + 1
    for chain, (length, inverts) in sorted(chains.items()):
        seen = [line[CHAINS - 1 - chain] for line in record]
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if seen[cycle] != str(((pattern[cycle - length + 1] >> chain) & 1) ^ inverts)]
        kind = "inverting" if inverts else "not inverting"
        if wrong:
            print(f"chain {chain}: {length} registers, {kind}; scan_out differs in {len(wrong)} of "
                  f"{cycles - length + 1} cycles, first at cycle {wrong[0]} (seen {seen[wrong[0]]})")
            findings += 1
        else:
            print(f"chain {chain}: {length} registers, {kind}; shifts through")
    print(f"{'FAIL' if findings else 'PASS'} scan_shift")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
