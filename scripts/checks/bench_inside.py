#!/usr/bin/env python3
"""The testbench's runs on the RTL with the checks inside the design bound in (tb/adp_tb_checks.sv).

usage: bench_inside.py --simulator COMMAND [--design FILE] [--test NAME ...] [--replace RTL=FILE ...] [--work DIR]

The checks look at internal handshakes, clock gating and row bookkeeping that the ports leave free, so
the sign-off's bench, which must stay outside the design, cannot hold them. Every run of design.json's
bench (or those named by --test) must exit 0 and print BENCH PASS. --design names another description,
such as the ECO's patched copy, whose bench folder holds its own checks. --replace swaps one RTL file for
another, which the checks' own tests use to plant a fault.
"""
import argparse
import glob
import json
import os
import sys

from sim import ROOT, SimulationError, simulate

TIME_OUT_S = 900


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--test", action="append", default=[])
    parser.add_argument("--replace", action="append", default=[])
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "bench_inside"))
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    failed = 0
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        files = [os.path.join(ROOT, name) for name in design["files"]]
        for pair in args.replace:
            original, _, replacement = pair.partition("=")
            original = os.path.join(ROOT, original)
            if original not in files or not os.path.isfile(replacement):
                raise SimulationError(f"--replace {pair}: no such RTL file or replacement")
            files[files.index(original)] = os.path.abspath(replacement)
        bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
        checks = os.path.join(os.path.dirname(bench[0]), "adp_tb_checks.sv")
        # Memory models of the bench: a write replaces the word (the kit's model ORs it in)
        models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
        models += sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "*.v")))
        if len(models) != 5:
            raise SimulationError(f"found {len(models)} memory and cell models, not 5")
        tests = [word.split("=", 1)[1] for word in design["bench"]["plusargs"] if word.startswith("+test=")]
        for name in args.test:
            if name not in tests:
                raise SimulationError(f"no bench run {name}")
        for name in args.test or tests:
            log_path = os.path.join(work, f"{name}.log")
            try:
                simulate(args.simulator, models + files + bench + [checks], design["bench"]["top"],
                         [f"+test={name}"], log_path, TIME_OUT_S)
                with open(log_path) as handle:
                    lines = handle.read().splitlines()
                if "BENCH PASS" not in lines:
                    raise SimulationError(f"no BENCH PASS (log {log_path})")
                print(f"{name}: pass")
            except SimulationError as error:
                with open(log_path) as handle:
                    errors = [line for line in handle if "error" in line.lower()][:3]
                print(f"{name}: {error}")
                for line in errors:
                    print(f"  {line.strip()}")
                failed += 1
    except (SimulationError, OSError, KeyError, ValueError) as error:
        print(f"can't run: {error}")
        failed += 1
    print(f"{'FAIL' if failed else 'PASS'} bench_inside")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
