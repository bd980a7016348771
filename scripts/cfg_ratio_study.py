#!/usr/bin/env python3
"""Clock-ratio study of the held words: the clk periods at which a held word can change as it is taken.

Runs the study bench (scripts/studies/cfg_ratio_tb.sv) on the configuration transfer's two sides over a sweep of
clk periods against apb_pclk at 5 ns, for each scenario below, with several seeds a period, and writes one row a
run to a CSV file and a summary a scenario: the longest period of the sweep below which no run missed, and the
first period at which one did. A study, not a check: it passes or fails nothing, but any simulator error, a
time-out or a run without its result line stops it with exit 1.
"""
import argparse
import concurrent.futures
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from sim import SimulationError, simulate  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = [os.path.join(ROOT, "scripts", "studies", name) for name in ("adp_sync_study.sv", "cfg_ratio_tb.sv")]
UNITS = ("adp_cfg_apb.sv", "adp_cfg_core.sv")
TOP = "cfg_ratio_tb"

# The request and reset crossings take the constraints' bound (one clk period of 941 ps), the held words none.
# whole_cycle: the first edge after a change may miss it; otherwise a 30 ps aperture.
SCENARIOS = {
    "core-reset": dict(resets=2, delay=941, whole_cycle=1, apb_min=2, apb_max=4, core_min=2, core_max=4),
    "apb-reset": dict(resets=1, delay=941, whole_cycle=1, apb_min=2, apb_max=4, core_min=2, core_max=4),
    "both": dict(resets=3, delay=941, whole_cycle=1, apb_min=2, apb_max=40, core_min=2, core_max=40),
    "core-reset-aperture": dict(resets=2, delay=941, whole_cycle=0, apb_min=2, apb_max=4, core_min=2, core_max=4),
    "apb-reset-aperture": dict(resets=1, delay=941, whole_cycle=0, apb_min=2, apb_max=4, core_min=2, core_max=4),
}
RESULT = re.compile(r"^cfg_ratio: tclk (\d+) takes (\d+) misses (\d+) closest (-?[\d.e+]+) status_takes (\d+) "
                    r"status_misses (\d+) status_closest (-?[\d.e+]+)$", re.M)
FIELDS = ("scenario", "tclk_ps", "seed", "takes", "misses", "status_takes", "status_misses")


class StudyError(Exception):
    pass


def run_one(simulator, rtl, work, scenario, tclk, seed, cycles):
    settings = dict(SCENARIOS[scenario], tclk=tclk, seed=seed, cycles=cycles)
    plusargs = [f"+{name}={value}" for name, value in settings.items()]
    log = os.path.join(work, f"{scenario}_{tclk}_{seed}.log")
    files = [BENCH[0]] + [os.path.join(rtl, name) for name in UNITS] + [BENCH[1]]
    simulate(simulator, files, TOP, plusargs, log, 300)
    with open(log) as handle:
        found = RESULT.findall(handle.read())
    if len(found) != 1:
        raise StudyError(f"{log}: {len(found)} result lines, not 1")
    period, takes, misses, _, status_takes, status_misses, _ = found[0]
    if int(period) != tclk:
        raise StudyError(f"{log}: the run reports {period} ps, not {tclk}")
    if int(takes) == 0 or int(status_takes) == 0:
        raise StudyError(f"{log}: no take of a held word")
    return dict(scenario=scenario, tclk_ps=tclk, seed=seed, takes=int(takes), misses=int(misses),
                status_takes=int(status_takes), status_misses=int(status_misses))


def summarize(rows, scenarios, periods):
    lines = []
    for scenario in scenarios:
        for word, key in (("configuration", "misses"), ("status", "status_misses")):
            missed = sorted({row["tclk_ps"] for row in rows if row["scenario"] == scenario and row[key] > 0})
            clean = [period for period in periods if not missed or period < missed[0]]
            first = f"first miss at {missed[0]} ps" if missed else "no miss"
            longest = f"none missed up to {clean[-1]} ps" if clean else "missed at the shortest period"
            lines.append(f"{scenario:20s} {word:13s} {longest}, {first}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--rtl", required=True, help="folder of the RTL whose two sides are studied")
    parser.add_argument("--out", required=True, help="folder for the CSV file, the summary and the logs")
    parser.add_argument("--from-ps", type=int, default=833)
    parser.add_argument("--to-ps", type=int, default=3503)
    parser.add_argument("--step-ps", type=int, default=10)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=50000, help="apb_pclk cycles a run")
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--scenario", action="append", choices=sorted(SCENARIOS), help="default: every one")
    args = parser.parse_args()

    scenarios = args.scenario or list(SCENARIOS)
    periods = list(range(args.from_ps, args.to_ps + 1, args.step_ps))
    if not periods or args.seeds < 1:
        parser.error("empty sweep")
    work = os.path.join(args.out, "logs")
    os.makedirs(work, exist_ok=True)
    jobs = [(scenario, period, seed) for scenario in scenarios for period in periods
            for seed in range(1, args.seeds + 1)]
    rows = []
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_one, args.simulator, args.rtl, work, *job, args.cycles) for job in jobs]
            for future in futures:
                rows.append(future.result())
    except (SimulationError, StudyError) as error:
        print(f"cfg_ratio_study: {error}", file=sys.stderr)
        return 1

    with open(os.path.join(args.out, "cfg_ratio.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    lines = [f"cfg_ratio_study: {len(rows)} runs, clk {periods[0]} to {periods[-1]} ps in steps of {args.step_ps}, "
             f"{args.seeds} seeds, {args.cycles} apb_pclk cycles a run, apb_pclk 5,000 ps"]
    lines += summarize(rows, scenarios, periods)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
