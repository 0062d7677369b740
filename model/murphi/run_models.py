#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
LIMIT_SECONDS = 300

# model, constant set to false, what the earlier rule breaks
MODELS = ["messages", "pipeline"]
EARLIER_RULES = [
    ("messages", "NEWER_GEN", "packet placed into another message's buffer"),
    ("messages", "REPEAT_RESPONSE", "every message is delivered"),
    ("pipeline", "MEET_AT_STORE", "receive matched before an older receive"),
    # breaks order and count, and with several threads either may be found first
    ("pipeline", "JOIN_QUEUE", ("receive matched before an older receive", "POSTS_QUEUED as in acceptance order")),
    ("pipeline", "QUEUE_IN_ORDER", "receive matched before an older receive"),
    ("pipeline", "QUEUE_HOLD", "POSTS_QUEUED as in acceptance order"),
    ("pipeline", "JOIN_HOLD", "POSTS_QUEUED as in acceptance order"),
    ("pipeline", "HOLD_SEES_LANE", "POSTS_QUEUED as in acceptance order"),
    ("pipeline", "LATE_PULL", "POSTS_QUEUED as in acceptance order"),
    ("pipeline", "LATE_WAY", "POSTS_QUEUED as in acceptance order"),
    ("pipeline", "HOLD_BEFORE_LANE", "the pipeline settles"),
    ("pipeline", "WAIT_FOR_OLDER", "the pipeline settles"),
]


def check(source, name, build, threads):
    """Generates, compiles and runs one verifier; returns (status, states, seconds, first error)."""
    c_file = os.path.join(build, name + ".c")
    binary = os.path.join(build, name)
    log = os.path.join(build, name + ".log")
    subprocess.run(["rumur", "--threads", str(threads), "--deadlock-detection", "off", source, "--output", c_file],
                   check=True, capture_output=True, text=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", c_file, "-o", binary, "-lpthread"],
                   check=True, capture_output=True, text=True)
    start = time.monotonic()
    try:
        run = subprocess.run([binary], capture_output=True, text=True, timeout=LIMIT_SECONDS)
    except subprocess.TimeoutExpired:
        return "timeout", 0, LIMIT_SECONDS, "over %d s" % LIMIT_SECONDS
    seconds = time.monotonic() - start
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    states = re.search(r"(\d+) states, (\d+) rules fired", run.stdout)
    error = re.search(r"(Assertion failed: .*|invariant \".*\" failed|liveness property .* violated|"
                      r".*read of undefined.*|cover \".*\" not hit)", run.stdout)
    status = "pass" if "No error found." in run.stdout and run.returncode == 0 else "error"
    return status, int(states.group(1)) if states else 0, seconds, error.group(1).strip() if error else ""


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the Murphi models of the match engine")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", default=os.path.join(HERE, "..", "..", "build", "model", "murphi"))
    parser.add_argument("--only", choices=MODELS)
    args = parser.parse_args(argv)
    if not shutil.which("rumur") or not shutil.which("cc"):
        print("FAIL rumur or cc not installed (apt package rumur)")
        return 1
    os.makedirs(args.build, exist_ok=True)
    failures = 0
    checks = 0

    for name in MODELS:
        if args.only and name != args.only:
            continue
        status, states, seconds, error = check(os.path.join(HERE, name + ".m"), name, args.build, args.threads)
        ok = status == "pass"
        checks += 1
        failures += not ok
        print("%s %-9s %-22s %10d states %7.1f s %s" % ("PASS" if ok else "FAIL", name, "settled rules", states,
                                                     seconds, error))

    for name, constant, expected in EARLIER_RULES:
        if args.only and name != args.only:
            continue
        with open(os.path.join(HERE, name + ".m")) as handle:
            text = handle.read()
        variant, count = re.subn(r"^(  %s:) true;" % constant, r"\1 false;", text, flags=re.MULTILINE)
        if count != 1:
            print("FAIL %-9s %-22s constant not found" % (name, constant))
            checks += 1
            failures += 1
            continue
        source = os.path.join(args.build, "%s_%s.m" % (name, constant.lower()))
        with open(source, "w") as handle:
            handle.write(variant)
        status, states, seconds, error = check(source, "%s_%s" % (name, constant.lower()), args.build, args.threads)
        accepted = expected if isinstance(expected, tuple) else (expected,)
        ok = status == "error" and any(text in error for text in accepted)
        checks += 1
        failures += not ok
        print("%s %-9s %-22s %10d states %7.1f s %s" % ("PASS" if ok else "FAIL", name, constant + "=false", states,
                                                     seconds, error or "no counterexample"))

    print("%d passed, %d failed" % (checks - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
