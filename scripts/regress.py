#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TIME_LIMIT_S = 300
# Directed runs kept out of design.json, whose bench also runs on the netlists and at sign-off
EXTRA_RUNS = ["+test=pull", "+test=store_pull", "+test=room"]


def bench_runs(design):
    """Runs of design.json without their seeds, each once, in its order, then the extra runs."""
    with open(design) as handle:
        config = json.load(handle)
    rows = []
    for entry in config["bench"]["plusargs"]:
        plain = " ".join(word for word in entry.split() if not re.fullmatch(r"\+seed=\d+", word))
        if plain not in rows:
            rows.append(plain)
    rows += [run for run in EXTRA_RUNS if run not in rows]
    return rows, config["clocks"][0]["period_ns"]


def verdict(log_text, code):
    """Pass as sign-off reads a run: last line BENCH PASS, no BENCH FAIL, error or crash."""
    lines = [line for line in log_text.splitlines() if line.strip() and not line.startswith("- ")]
    failure = next((line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")
                    or "Assertion failed" in line), None)
    if failure:
        return False, failure
    if code != 0:
        return False, "exit code %d" % code
    if not lines or lines[-1].strip() != "BENCH PASS":
        return False, "last line is not BENCH PASS: %s" % (lines[-1] if lines else "(empty log)")
    return True, ""


def run_one(bench, plusargs, seed, period, logs):
    name = "%s_seed%d" % (re.sub(r"[^A-Za-z0-9]+", "_", plusargs.lstrip("+")).strip("_"), seed)
    log = os.path.join(logs, name + ".log")
    command = [bench] + plusargs.split() + ["+seed=%d" % seed, "+period_ns=%s" % period]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        text = result.stdout.decode(errors="replace")
        good, reason = verdict(text, result.returncode)
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace")
        good, reason = False, "time-out after %d s" % TIME_LIMIT_S
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + text)
    return plusargs, seed, good, reason, log


def main(argv=None):
    parser = argparse.ArgumentParser(description="Every bench run of design.json at several seeds")
    parser.add_argument("--bench", required=True, help="built bench executable")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5, 6])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--logs", default="build/regress/logs")
    args = parser.parse_args(argv)

    if not os.access(args.bench, os.X_OK):
        print("regress: no bench at %s" % args.bench)
        return 1
    rows, period = bench_runs(args.design)
    os.makedirs(args.logs, exist_ok=True)
    jobs = [(plusargs, seed) for plusargs in rows for seed in args.seeds]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_one(args.bench, job[0], job[1], period, args.logs), jobs))

    # TABLE
    outcome = {(plusargs, seed): (good, reason, log) for plusargs, seed, good, reason, log in results}
    width = max(len(row) for row in rows)
    print("%-*s  %s" % (width, "run", "  ".join("seed %-2d" % seed for seed in args.seeds)))
    for row in rows:
        cells = ["pass   " if outcome[(row, seed)][0] else "FAIL   " for seed in args.seeds]
        print("%-*s  %s" % (width, row, "  ".join(cells)))

    failures = [(plusargs, seed, reason, log) for plusargs, seed, good, reason, log in results if not good]
    print()
    print("%d of %d runs pass" % (len(results) - len(failures), len(results)))
    for plusargs, seed, reason, log in failures:
        print("FAIL %s +seed=%d: %s (%s)" % (plusargs, seed, reason[:300], log))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
