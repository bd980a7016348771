#!/usr/bin/env python3
"""Figures of the last layout run in build/flow, as one row of runs/runs.csv.

usage: run_figures.py RUN NAME [--flow build/flow] [--csv runs/runs.csv] [--note TEXT]

RUN is the run's number, which counts runs and not commits. The row gives the furthest stage reached,
its setup WNS and TNS and hold WNS (ps), the global route's overflow, the router's violations after the
last routing stage, and the design area of the last stage. Exits 1 if no stage report is found.
"""
import argparse
import csv
import os
import re
import sys

STAGES = ["6_final", "5_3_eco", "5_2_route", "5_1_grt", "4_cts", "3_3_place", "3_1_place_gp"]
COLUMNS = ["run", "name", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "area_um2", "note"]


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except FileNotFoundError:
        return None


def figure(pattern, text):
    match = re.search(pattern, text or "", re.M)
    return match.group(1) if match else ""


def overflow(flow):
    """Tracks over the adjusted capacity in the global route's congestion reports, the last one taken;
    the router writes none where nothing is congested."""
    for name in ("5_1_grt_congestion_incremental.rpt", "5_1_grt_congestion.rpt"):
        text = read(os.path.join(flow, name))
        if text is not None:
            return str(sum(int(tracks) for tracks in re.findall(r"congestion:(\d+)", text)))
    return "0"


def violations(flow, stage):
    """Markers in the router's report of the last routing stage up to the given one."""
    order = ["5_2_route", "5_3_eco"]
    reached = [name for name in order if STAGES.index(name) >= STAGES.index(stage)]
    for name in reversed(reached):
        text = read(os.path.join(flow, f"{name}.drc.rpt"))
        if text is not None:
            return str(len(re.findall(r"^\s*violation type:", text, re.M)))
    return ""


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run")
    parser.add_argument("name")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--csv", default="runs/runs.csv")
    parser.add_argument("--note", default="")
    options = parser.parse_args(argv)

    for stage in STAGES:
        report = read(os.path.join(options.flow, f"{stage}.timing.txt"))
        if report is not None and os.path.exists(os.path.join(options.flow, f"{stage}.odb")):
            break
    else:
        print(f"FAIL: no stage report in {options.flow}")
        return 1
    row = {"run": options.run, "name": options.name, "stage": stage,
           "wns_ps": figure(r"^worst slack max (\S+)", report), "tns_ps": figure(r"^tns max (\S+)", report),
           "hold_ps": figure(r"^worst slack min (\S+)", report),
           "overflow": overflow(options.flow) if STAGES.index(stage) <= STAGES.index("5_1_grt") else "",
           "drc": violations(options.flow, stage),
           "area_um2": figure(r"^Design area (\S+) um\^2", report), "note": options.note}
    new = not os.path.exists(options.csv)
    with open(options.csv, "a", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(",".join(row[column] for column in COLUMNS))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
