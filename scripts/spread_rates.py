#!/usr/bin/env python3
"""Rates of the engine testbench's generated spread runs over many key sets.

Each log is one run of the engine's testbench, one key set a seed, written by
make check-spread-keys as LOGS/RUN_seed_SEED.log. For each run this prints
the number of key sets, the least rate with its seed and the busiest slice's
arena reads per thousand rows in that key set, the median, the most, and how
many key sets fall under the bar.

The exit status is 0 only when every key set of every run has a verdict, a
rate and a load figure, no error other than the testbench's throughput error,
and a rate at the bar or above. A missing or unreadable log, a log without a
verdict or figure (a crash or a time-out), and any other error fail the check
whatever the rates.
"""
import argparse
import re
import statistics
import sys

RATE_ERROR = "below one row a cycle"


def read_log(path, run):
    """Return (rate, load, problems) of one log."""
    problems = []
    try:
        with open(path, encoding="utf-8", errors="replace") as f:
            text = f.read()
    except OSError as err:
        return None, None, ["cannot read %s: %s" % (path, err)]
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    rates = re.findall(r"^FIGURE %s_rows_per_kcycle (\d+)\s*$" % re.escape(run), text, re.M)
    loads = re.findall(r"^FIGURE spread_busiest_slice_reads_per_krow (\d+)\s*$", text, re.M)
    if len(verdicts) != 1:
        problems.append("%d verdicts" % len(verdicts))
    if len(rates) != 1:
        problems.append("%d rate figures" % len(rates))
    if len(loads) != 1:
        problems.append("%d load figures" % len(loads))
    for line in re.findall(r"^(?:ERROR|%Error).*$", text, re.M):
        if not (line.startswith("ERROR") and line.endswith(RATE_ERROR)):
            problems.append("other error: " + line.strip())
    if problems:
        return None, None, problems
    return int(rates[0]), int(loads[0]), []


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--logs", required=True, help="folder of the run logs")
    parser.add_argument("--runs", nargs="+", required=True, help="generated spread runs")
    parser.add_argument("--key-sets", type=int, required=True, help="seeds 1 to N, one key set each")
    parser.add_argument("--bar", type=int, required=True, help="least rows a kilocycle of every key set")
    args = parser.parse_args()
    if args.key_sets < 1:
        print("no key sets")
        return 1

    status = 0
    for run in args.runs:
        rates = {}
        loads = {}
        for seed in range(1, args.key_sets + 1):
            path = "%s/%s_seed_%d.log" % (args.logs, run, seed)
            rate, load, problems = read_log(path, run)
            if problems:
                print("%s seed %d: %s" % (run, seed, "; ".join(problems)))
                status = 1
                continue
            rates[seed] = rate
            loads[seed] = load
        if len(rates) != args.key_sets:
            print("%-12s %d of %d key sets read" % (run, len(rates), args.key_sets))
            status = 1
            continue
        least_seed = min(rates, key=lambda s: (rates[s], s))
        under = sum(1 for r in rates.values() if r < args.bar)
        print("%-12s %4d key sets  least %4d (seed %d, busiest slice %d reads a kilorow)  "
              "median %g  most %d  under %d: %d"
              % (run, args.key_sets, rates[least_seed], least_seed, loads[least_seed],
                 statistics.median(rates.values()), max(rates.values()), args.bar, under))
        if under:
            status = 1
    print("SPREAD PASS" if status == 0 else "SPREAD FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
