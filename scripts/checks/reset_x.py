#!/usr/bin/env python3
"""Four-state reset run of an adp netlist: no control output may be unknown once reset has acted.

usage: reset_x.py --simulator COMMAND --netlist V [--clk-edge N] [--pclk-edge N] [--work DIR]

The bench starts from unknown register states, pulls rst_n and apb_presetn low with both clocks
running, and releases them 32 clk cycles later. The chain outputs (est_out_valid, pred_out_valid and
the slot-valid bit pred_out_side[4]) must be known from rising clk edge N after the fall (--clk-edge,
1 by default), and apb_pready and apb_pslverr from rising apb_pclk edge N (--pclk-edge, 1 by default),
to the end of the run. A design whose resets assert through their synchronizers needs the later edges
that its interface gives.
"""
import argparse
import os
import sys

from sim import MACRO_MODELS, ROOT, SimulationError, simulate, write_cell_models

TIME_OUT_S = 900
BENCH = os.path.join(ROOT, "scripts", "checks", "reset_x_tb.sv")
# Recorded outputs, each with the clock whose first edge after the fall must make it known
OUTPUTS = [("est_out_valid", "clk"), ("pred_out_valid", "clk"), ("pred_out_side[4]", "clk"),
           ("apb_pready", "apb_pclk"), ("apb_pslverr", "apb_pclk")]
RECORD_LINES = 352


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clk-edge", type=int, default=1)
    parser.add_argument("--pclk-edge", type=int, default=1)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "reset_x"))
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    record_path = os.path.join(work, "record.txt")
    if os.path.exists(record_path):
        os.remove(record_path)
    try:
        if not os.path.isfile(args.netlist):
            raise SimulationError(f"{args.netlist}: missing")
        models = os.path.join(work, "cells.v")
        write_cell_models(models)
        simulate(args.simulator, MACRO_MODELS + [models, os.path.abspath(args.netlist), BENCH], "reset_x_tb",
                 [f"+record={record_path}"], os.path.join(work, "sim.log"), TIME_OUT_S)
        with open(record_path) as handle:
            record = [line.split() for line in handle]
    except (SimulationError, OSError) as error:
        print(f"can't run: {error}")
        print("FAIL reset_x")
        return 1
    if (len(record) != RECORD_LINES or any(len(words) != 3 + len(OUTPUTS) for words in record)
            or not all(words[0].isdigit() and words[1].isdigit() for words in record)):
        print(f"{record_path}: not {RECORD_LINES} lines of {3 + len(OUTPUTS)} fields")
        print("FAIL reset_x")
        return 1

    findings = 0
    edges = {"clk": args.clk_edge, "apb_pclk": args.pclk_edge}
    for index, (name, clock) in enumerate(OUTPUTS):
        unknown = [words for words in record
                   if int(words[0 if clock == "clk" else 1]) >= edges[clock] and words[3 + index] not in ("0", "1")]
        if unknown:
            first = unknown[0]
            print(f"{name}: unknown in {len(unknown)} samples, first after {first[0]} clk and {first[1]} "
                  f"apb_pclk edges since the resets fell ({first[2]} phase)")
            findings += 1
        else:
            print(f"{name}: known from {clock} edge {edges[clock]} after the resets fell")
    print(f"{'FAIL' if findings else 'PASS'} reset_x")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
