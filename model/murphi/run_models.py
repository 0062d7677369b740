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
COUNT = "POSTS_QUEUED as in acceptance order"
ORDER = "receive matched before an older receive"
SETTLES = "the pipeline settles"

# configuration, model, constants set in the model
CONFIGS = [
    ("messages", "messages", {}),
    ("pipeline", "pipeline", {}),
    ("pipeline_keys", "pipeline", {"KEYS": "3"}),
    ("pipeline_posts", "pipeline", {"POSTS": "4"}),
    ("pipeline_ways", "pipeline", {"PT_WAYS": "2", "POSTS": "4"}),
]

# configuration, constants of the earlier rule, what it breaks
EARLIER_RULES = [
    ("messages", {"NEWER_GEN": "false"}, "packet placed into another message's buffer"),
    ("messages", {"REPEAT_RESPONSE": "false"}, "every message is delivered"),
    ("pipeline", {"MEET_AT_STORE": "false"}, ORDER),
    # breaks order and count, and with several threads either may be found first
    ("pipeline", {"JOIN_QUEUE": "false"}, (ORDER, COUNT)),
    # the meet of a lookup in P4 closes the gap at every size above; a foreign read reopens it
    ("pipeline_keys", {"QUEUE_IN_ORDER": "false", "FOREIGN": "1"}, ORDER),
    ("pipeline", {"QUEUE_HOLD": "false"}, COUNT),
    ("pipeline", {"JOIN_HOLD": "false"}, COUNT),
    ("pipeline", {"HOLD_SEES_LANE": "false"}, COUNT),
    # each 1.2 flag on the leave way it mends, where the 1.2 count holds with it
    ("pipeline", {"SETTLED_COUNT": "false", "LEAVE_CHECK": "1", "MISSED_ONLY": "true", "LATE_PULL": "false"}, COUNT),
    ("pipeline", {"SETTLED_COUNT": "false", "LEAVE_CHECK": "2", "LATE_WAY": "false"}, COUNT),
    ("pipeline", {"HOLD_BEFORE_LANE": "false"}, SETTLES),
    ("pipeline", {"WAIT_FOR_OLDER": "false"}, SETTLES),
    ("pipeline_keys", {"MEET_OLDEST_FIRST": "false"}, ORDER),
    ("pipeline_posts", {"TAKEN_FREES_WAY": "false"}, COUNT),
    # also the RTL's count with EXIT_RULE false
    ("pipeline", {"SETTLED_COUNT": "false"}, COUNT),
    # the 1.2 count, one leave way of a waiting receive at a time
    ("pipeline", {"SETTLED_COUNT": "false", "LEAVE_CHECK": "1"}, COUNT),
    ("pipeline_ways", {"SETTLED_COUNT": "false", "LEAVE_CHECK": "2"}, COUNT),
    ("pipeline", {"SETTLED_COUNT": "false", "LEAVE_CHECK": "3"}, COUNT),
    ("pipeline", {"SETTLED_COUNT": "false", "LEAVE_CHECK": "4"}, COUNT),
    ("pipeline", {"SETTLED_COUNT": "false", "LEAVE_CHECK": "5"}, COUNT),
    # the occupancy count without one kind of later event
    ("pipeline", {"OCCUPANCY_RULE": "true", "SETTLED_COUNT": "false", "OCC_CLEARS": "false"}, COUNT),
    ("pipeline", {"OCCUPANCY_RULE": "true", "SETTLED_COUNT": "false", "OCC_PULLS": "false"}, COUNT),
    ("pipeline", {"OCCUPANCY_RULE": "true", "SETTLED_COUNT": "false", "OCC_TAKES": "false"}, COUNT),
    # the reference's earlier reading, a take as a meet and a met receive without a way
    ("pipeline", {"MEET_IN_ORDER": "false"}, COUNT),
    # without the trigger a receive waits beside a free way, as with TAKEN_FREES_WAY false above
    ("pipeline_posts", {"OCCUPANCY_RULE": "true", "SETTLED_COUNT": "false", "TAKEN_FREES_WAY": "false"}, COUNT),
]

PIPELINES = ("pipeline", "pipeline_keys", "pipeline_posts", "pipeline_ways")

# the first 2.0 count, superseded by the occupancy count; it misses at every size
EARLIER_RULES += [(name, dict(EXIT_RULE="true", SETTLED_COUNT="false", **rule), COUNT)
                  for name in PIPELINES
                  for rule in ({}, {"TAKEN_FREES_WAY": "false"})]

# the 2.0 RTL's count at every size, with the trigger of a take and, except in pipeline_posts, without it;
# these must pass
DESIGN_RULES = [(name, dict(OCCUPANCY_RULE="true", SETTLED_COUNT="false", **rule))
                for name in PIPELINES
                for rule in ({}, {"TAKEN_FREES_WAY": "false"})
                if not (name == "pipeline_posts" and rule)]


def configure(text, constants):
    for constant, value in constants.items():
        text, count = re.subn(r"^(  %s:) [^;]*;" % constant, r"\g<1> %s;" % value, text, flags=re.MULTILINE)
        if count != 1:
            return None
    return text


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
    parser.add_argument("--only", choices=["messages", "pipeline"])
    args = parser.parse_args(argv)
    if not shutil.which("rumur") or not shutil.which("cc"):
        print("FAIL rumur or cc not installed (apt package rumur)")
        return 1
    os.makedirs(args.build, exist_ok=True)
    failures = 0
    checks = 0
    configs = {name: (model, constants) for name, model, constants in CONFIGS}

    for name, model, constants in CONFIGS:
        if args.only and model != args.only:
            continue
        with open(os.path.join(HERE, model + ".m")) as handle:
            text = configure(handle.read(), constants)
        checks += 1
        if text is None:
            print("FAIL %-14s %-64s constant not found" % (name, "settled rules"))
            failures += 1
            continue
        source = os.path.join(args.build, name + ".m")
        with open(source, "w") as handle:
            handle.write(text)
        status, states, seconds, error = check(source, name, args.build, args.threads)
        ok = status == "pass"
        failures += not ok
        print("%s %-14s %-64s %10d states %7.1f s %s" % ("PASS" if ok else "FAIL", name, "settled rules", states,
                                                        seconds, error))

    for name, rule, expected in EARLIER_RULES:
        model, constants = configs[name]
        if args.only and model != args.only:
            continue
        label = " ".join("%s=%s" % item for item in rule.items())
        with open(os.path.join(HERE, model + ".m")) as handle:
            text = configure(handle.read(), dict(constants, **rule))
        checks += 1
        if text is None:
            print("FAIL %-14s %-64s constant not found" % (name, label))
            failures += 1
            continue
        # the covers belong to the settled runs; cut here, one could end a run before its liveness check
        text = text[:text.index("\n-- REACHED") + 1]
        variant = "%s_%s" % (name, "_".join("%s_%s" % (key.lower(), value) for key, value in rule.items()))
        source = os.path.join(args.build, variant + ".m")
        with open(source, "w") as handle:
            handle.write(text)
        status, states, seconds, error = check(source, variant, args.build, args.threads)
        accepted = expected if isinstance(expected, tuple) else (expected,)
        ok = status == "error" and any(message in error for message in accepted)
        failures += not ok
        print("%s %-14s %-64s %10d states %7.1f s %s" % ("PASS" if ok else "FAIL", name, label, states,
                                                        seconds, error or "no counterexample"))

    for name, rule in DESIGN_RULES:
        model, constants = configs[name]
        if args.only and model != args.only:
            continue
        label = " ".join("%s=%s" % item for item in rule.items())
        with open(os.path.join(HERE, model + ".m")) as handle:
            text = configure(handle.read(), dict(constants, **rule))
        checks += 1
        if text is None:
            print("FAIL %-14s %-64s constant not found" % (name, label))
            failures += 1
            continue
        variant = "%s_%s" % (name, "_".join("%s_%s" % (key.lower(), value) for key, value in rule.items()))
        source = os.path.join(args.build, variant + ".m")
        with open(source, "w") as handle:
            handle.write(text)
        status, states, seconds, error = check(source, variant, args.build, args.threads)
        ok = status == "pass"
        failures += not ok
        print("%s %-14s %-64s %10d states %7.1f s %s" % ("PASS" if ok else "FAIL", name, label, states,
                                                        seconds, error))

    print("%d passed, %d failed" % (checks - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
