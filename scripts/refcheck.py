#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

TIME_LIMIT_S = 300
MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]
REF = "tb/tme_ref_pkg.sv"
TESTS = "tb/tme_tb_tests.svh"
COUNT_CHECK = "tb/tme_count_check.sv"
RACE = r"bench stimulus race .* pulled by a receive of the same cycle \(REQ-MT-04\)"
SAME_CYCLE = "        if (k.t_acc == ux_pulled_at[b] && ux[b].size() + ux_claimed[b] == UX_WAYS - 1)"
WIDE_WINDOW = "        if (k.t_acc >= ux_pulled_at[b] && k.t_acc - ux_pulled_at[b] <= 24 && ux[b].size() + ux_claimed[b] == UX_WAYS - 1)"


def reach_count(name, rule, old, condition, test, label):
    """Drop the last case of a join test, so that its REACHED count is one short."""
    return {
        "name": name,
        "rule": rule,
        "what": "the last case of %s is not run" % test,
        "edits": [(TESTS, old, "if (%s) %s" % (condition, old))],
        "run": "+test=tables" if test.startswith("TC-MT") else "+test=overflow",
        "test": test,
        "expect": r"bench: %s did not reach all \d+ cases" % label,
        "expect_text": "%s did not reach all cases" % label,
    }


# MUTATIONS
# Each edit replaces a text that must occur exactly once in its file of the copy
MUTATIONS = [
    {
        "name": "window_waiting_pull",
        "rule": "store after a waiting receive's pull",
        "what": "a store up to 24 cycles after a waiting receive pulled from its bucket is a race again",
        "edits": [(REF, '            hit("MT-06 waiting receive pulls on re-entry");\n',
                   '            hit("MT-06 waiting receive pulls on re-entry");\n            ux_pulled_at[b] = t;\n'),
                  (REF, SAME_CYCLE, WIDE_WINDOW)],
        "run": "+test=pull +case=8",
        "test": "TC-OV-36",
        "expect": RACE,
        "expect_text": "stimulus race on a store after a waiting pull",
    },
    {
        "name": "window_own_pull",
        "rule": "store after a receive's own pull",
        "what": "a store up to 24 cycles after a receive's own pull from its bucket is a race again",
        "edits": [(REF, SAME_CYCLE, WIDE_WINDOW)],
        "run": "+test=pull +case=0",
        "test": "TC-OV-35",
        "expect": RACE,
        "expect_text": "stimulus race on a store after an own pull",
    },
    {
        "name": "window_held_pull",
        "rule": "store after a held receive's pull",
        "what": "a store up to 24 cycles after the latest end of a held receive's hold is a race again",
        "edits": [(REF, "        ux_claimed[p.bucket]--;\n",
                   "        ux_claimed[p.bucket]--;\n        ux_pulled_at[p.bucket] = visible_hi(p);\n"),
                  (REF, SAME_CYCLE, WIDE_WINDOW)],
        "run": "+test=review +case=46",
        "test": "TC-OV-34",
        "expect": RACE,
        "expect_text": "stimulus race on a store after a held pull",
    },
    {
        "name": "pull_order",
        "rule": "PULL of the earliest cause among equal words",
        "what": "of the PULLs with the word seen, the one of the latest cause is taken first",
        "edits": [(REF,
                   "(found < 0 || pull_exp_why[i].lo < pull_exp_why[found].lo)) found = i;",
                   "(found < 0 || pull_exp_why[i].lo > pull_exp_why[found].lo)) found = i;")],
        "run": "+test=tables",
        "test": "TC-MT-17",
        "expect": r"REQ-RP-01: PULL .* left before PULL ",
        "expect_text": "PULLs out of cause order",
    },
    {
        "name": "pull_posting_order",
        "rule": "PULLs of receives that pull at once in posting order",
        "what": "PULLs of receives that pull at once are expected against posting order",
        "edits": [(REF, "      if (first.at_once && second.at_once) return first.uid < second.uid;\n",
                   "      if (first.at_once && second.at_once) return first.uid > second.uid;\n")],
        "run": "+test=tables",
        "test": "TC-MT-17",
        "expect": r"REQ-RP-01: PULL .* left before PULL .*, out of posting order",
        "expect_text": "PULLs of receives that pull at once out of posting order",
    },
    {
        "name": "pull_cause_order",
        "rule": "PULLs by cause across sources",
        "what": "a PULL caused by a header is expected ahead of the lookup PULLs of the 100 cycles before it",
        "edits": [(REF, "      if (t_dec > why.hi) why.hi = t_dec;\n", "      why.lo -= 100;\n      why.hi = why.lo;\n")],
        "run": "+test=pull",
        "test": "TC-MT-22",
        "expect": r"REQ-RP-01: PULL .* \(lookup, cause cycle \d+\) left before PULL .* \((store|sent again), cause cycle ",
        "expect_text": "lookup PULL before a header's PULL",
    },
    {
        "name": "reach_pull_mt14",
        "rule": "reach: waiting receive's PULL",
        "what": "the first packet of TC-MT-14 to TC-MT-19, TC-OV-11 and TC-OV-12 takes a new key of the bucket",
        "edits": [(TESTS,
                   "stim.send(stim.make_header(firsts[i], CLS_FIRST, 0, 32, 32, waiting_keys[i]), t++, 1);",
                   "stim.send(stim.make_header(firsts[i], CLS_FIRST, 0, 32, 32, stim.key_in_bucket(bucket)), t++, 1);")],
        "run": "+test=tables",
        "test": "TC-MT-14",
        "expect": r"bench: TC-MT-14 .*: no PULL of message \d+ after its decision",
        "expect_text": "no PULL of message after its decision",
    },
    {
        "name": "reach_pull_ov14",
        "rule": "reach: recheck's PULL after the hold",
        "what": "the first packet of TC-OV-14 takes a new key of the bucket",
        "edits": [(TESTS,
                   "stim.send(stim.make_header(first_msg, CLS_FIRST, 0, 32, 32, waiting_key), t0 + pulls, 1);",
                   "stim.send(stim.make_header(first_msg, CLS_FIRST, 0, 32, 32, stim.key_in_bucket(bucket)), t0 + pulls, 1);")],
        "run": "+test=overflow",
        "test": "TC-OV-14",
        "expect": r"bench: TC-OV-14 .*: the first packet was not decided while the post lane stood",
        "expect_text": "first packet not decided while the lane stood",
    },
    {
        "name": "reach_pull_ov16",
        "rule": "reach: stored header's PULL after the hold",
        "what": "the receive of TC-OV-16 takes a new key of the bucket, not the stored header's",
        "edits": [(TESTS,
                   "    t_receive = t0 + $size(pulled);\n"
                   "    stim.post(key, stim.random_addr(), t_receive, 1);",
                   "    t_receive = t0 + $size(pulled);\n"
                   "    stim.post(stim.key_in_bucket(bucket), stim.random_addr(), t_receive, 1);")],
        "run": "+test=overflow",
        "test": "TC-OV-16",
        "expect": r"bench: TC-OV-16 .*: no PULL of message \d+ after the post lane moved",
        "expect_text": "no PULL of message after the lane moved",
    },
    {
        "name": "admit_held_lane",
        "rule": "admitting cycle: held header lane",
        "what": "the reference counts a receive admitted behind a held header lane from the freeing header's acceptance",
        "edits": [(REF, "      if (t_dec - DECISION_CYCLES > hi) hi = t_dec - DECISION_CYCLES;\n", "")],
        "run": "+test=review +case=0",
        "test": "TC-OV-29",
        "expect": r"header #\d+ .*: expected forward \(MT-02 hit, .*saw\s+drop",
        "expect_text": "met first packet taken for a fault",
    },
    {
        "name": "admit_pull_free",
        "rule": "admitting cycle: full pull queue",
        "what": "the reference counts a receive admitted behind a full pull queue from the freeing header's acceptance",
        "edits": [(REF, "        if (hold_from[i] <= t_dec && t_dec < hold_freed[i] && hold_freed[i] > hi) hi = hold_freed[i];",
                   "        if (0) hi = hold_freed[i];")],
        "run": "+test=review +case=10",
        "test": "TC-OV-30",
        "expect": r"header #\d+ .*: expected forward \(MT-02 hit, .*saw\s+drop",
        "expect_text": "met first packet taken for a fault",
    },
    {
        "name": "reach_review",
        "rule": "reach: first packet after the admitting cycle",
        "what": "the first packet of TC-OV-29 and TC-OV-30 comes 8 cycles later than planned",
        "edits": [(TESTS, "    queue_leave(name, LEAVE_MEET, post_hold, hits, 1, meet);",
                   "    queue_leave(name, LEAVE_MEET, post_hold, hits, 1, meet + 8);")],
        "run": "+test=review +case=0",
        "test": "TC-OV-29",
        "expect": r"bench: TC-OV-29 .*: the header lane did not hold .*, or .* did not follow its decision",
        "expect_text": "first packet not where planned",
    },
    {
        "name": "count_saturation",
        "rule": "stage count below its saturation",
        "what": "the RTL's skid entry keeps the count of the receive before it",
        "edits": [("rtl/tme_post_in.sv", "        skid_later_q[i]  <= '0;", "        skid_later_q[i]  <= skid_later_q[i];")],
        "run": "+test=overflow",
        "test": "every run",
        "expect": r"stage count \S+ of a receive in the post lane reached its saturation of 7",
        "expect_text": "stage count saturated",
    },
    reach_count("reach_mt14", "REACHED TC-MT-14 to TC-MT-19",
                'receive_joining_waiting($sformatf("TC-MT-19 misses=%0d d=1", misses)', "misses < 8",
                "TC-MT-19", "TC-MT-14 to TC-MT-19"),
    reach_count("reach_mt20", "REACHED TC-MT-20",
                'receive_behind_held_header($sformatf("TC-MT-20 misses=9 d=%0d", d)', "d < 3",
                "TC-MT-20", "TC-MT-20"),
    reach_count("reach_mt21", "REACHED TC-MT-21",
                'join_before_younger_header($sformatf("TC-MT-21 entry=%0d bit4=%0d", entry, upper)',
                "entry == 0 || upper == 0", "TC-MT-21", "TC-MT-21"),
    reach_count("reach_ov11", "REACHED TC-OV-11 to TC-OV-14",
                'hold_for_blocked_recheck($sformatf("TC-OV-14 pulls=%0d d=%0d", pulls, d)', "pulls < 8 || d < 2",
                "TC-OV-14", "TC-OV-11 to TC-OV-14"),
    reach_count("reach_ov16", "REACHED TC-OV-16",
                'late_way_recheck($sformatf("TC-OV-16 earlier d=%0d", d)', "d < 3",
                "TC-OV-16", "TC-OV-16"),
]


# EDITS
def replace_once(path, old, new, name):
    with open(path) as handle:
        text = handle.read()
    count = text.count(old)
    if count != 1:
        sys.exit("refcheck: mutation %s: the text to replace occurs %d times in %s, not once:\n    %s"
                 % (name, count, path, "\n    ".join(old.splitlines())))
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


def check_edits(mutations, root):
    for mutation in mutations:
        for path, old, _ in mutation["edits"]:
            with open(os.path.join(root, path)) as handle:
                count = handle.read().count(old)
            if count != 1:
                sys.exit("refcheck: mutation %s: the text to replace occurs %d times in %s, not once:\n    %s"
                         % (mutation["name"], count, path, "\n    ".join(old.splitlines())))


# BUILD AND RUN
def build(copy, verilator, sources):
    log = os.path.join(copy, "build.log")
    command = (shlex.split(verilator) + ["--Mdir", os.path.join(copy, "obj"), "-I" + os.path.join(copy, "tb"),
               "-I" + os.path.join(copy, "rtl")] + [os.path.join(copy, path) for path in MODELS + sources])
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode == 0


def first_failure(text):
    for line in text.splitlines():
        if "BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line:
            return line.strip()
    return None


def run_bench(copy, plusargs, period):
    name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs.lstrip("+")).strip("_")
    log = os.path.join(copy, name + ".log")
    command = [os.path.join(copy, "obj", "bench")] + plusargs.split() + ["+period_ns=%s" % period]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        text = result.stdout.decode(errors="replace")
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + "\nrefcheck: time-out after %d s\n" % TIME_LIMIT_S
        code = -1
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + text)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = code == 0 and first_failure(text) is None and bool(lines) and lines[-1].strip() == "BENCH PASS"
    return passed, first_failure(text) or (lines[-1].strip() if lines else "(empty log)"), log


def check_one(job, args, sources, period):
    name, edits, runs = job
    copy = os.path.join(args.out, name)
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, os.path.join(copy, folder))
    for path, old, new in edits:
        replace_once(os.path.join(copy, path), old, new, name)
    if not build(copy, args.verilator, sources):
        return name, {run: (False, "build failed", os.path.join(copy, "build.log")) for run in runs}
    return name, {run: run_bench(copy, run, period) for run in runs}


# TABLE
def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def main(argv=None):
    parser = argparse.ArgumentParser(description="Mutations of the reference model, the join and review tests and "
                                                 "one count of the RTL, each of which must fail its run while the "
                                                 "unmutated bench passes it")
    parser.add_argument("--out", default="build/refcheck")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--verilator", required=True, help="Verilator command line without sources or folders")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--only", nargs="*", default=[], help="names of the mutations to check")
    args = parser.parse_args(argv)

    start = time.time()
    with open(args.design) as handle:
        config = json.load(handle)
    sources = config["files"] + config["bench"]["files"] + [COUNT_CHECK]
    period = config["clocks"][0]["period_ns"]
    unknown = [name for name in args.only if name not in [mutation["name"] for mutation in MUTATIONS]]
    if unknown:
        sys.exit("refcheck: no mutation named %s" % ", ".join(unknown))
    mutations = [mutation for mutation in MUTATIONS if not args.only or mutation["name"] in args.only]
    check_edits(mutations, ".")

    # The unmutated copy runs every run that a mutation uses
    runs = []
    for mutation in mutations:
        if mutation["run"] not in runs:
            runs.append(mutation["run"])
    jobs = [("unmutated", [], runs)] + [(mutation["name"], mutation["edits"], [mutation["run"]]) for mutation in mutations]
    os.makedirs(args.out, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(lambda job: check_one(job, args, sources, period), jobs))

    rows = [("mutation", "rule", "test", "expected failure", "seen")]
    notes = []
    good = True
    for run in runs:
        passed, line, log = results["unmutated"][run]
        good = good and passed
        rows.append(("unmutated", "", run, "BENCH PASS", "yes" if passed else "NO"))
        if not passed:
            notes.append("unmutated %s: %s (%s)" % (run, line, log))
    for mutation in mutations:
        passed, line, log = results[mutation["name"]][mutation["run"]]
        seen = not passed and re.search(mutation["expect"], line) is not None
        good = good and seen
        rows.append((mutation["name"], mutation["rule"], "%s %s" % (mutation["test"], mutation["run"]),
                     mutation["expect_text"], "yes" if seen else "NO"))
        notes.append("%s, %s: %s (%s)" % (mutation["name"], mutation["what"], "passed" if passed else line, log))
    table(rows)
    print()
    for note in notes:
        print(note)
    elapsed = time.time() - start
    print("refcheck: %d builds in %d min %d s" % (len(jobs), elapsed // 60, elapsed % 60))
    if not good:
        print("refcheck: FAIL")
        return 1
    print("refcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
