#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SIGNALS = ("hdr_c0_valid,hdr_c1_valid,c2_valid_q,c3_valid_q,adv,rst_valid,rst_ready,c4_pt_clear,"
           "p4_valid_q,p4_hit_q,p4_pt_full,pull_hold_q,p4_append,insert_go,post_res_queued,hdr_dec_valid")
# The join trace dumps both units; skid_hold_q exists only in the fix
JOIN_SIGNALS = ("u_match.hdr_c0_valid,u_match.hdr_c1_valid,u_match.c2_valid_q,u_match.c3_valid_q,u_match.adv,"
                "u_match.c4_pt_clear,u_match.c4_store,u_post_in.skid_count_q,u_post_in.skid_hold_q,"
                "u_post_in.probe_any,u_post_in.post_p0_valid,u_match.p4_valid_q,u_match.post_query_waiting,"
                "u_match.p4_join,u_match.p4_append,u_match.insert_go,u_match.pull_go,u_post_in.ev_posts_queued")
JOIN_OPTIONAL = "u_post_in.skid_hold_q"
# The queue trace adds the P4 decisions and the count signals of each design
QUEUE_SIGNALS = ("u_match.c4_pt_clear,u_match.c4_store,u_match.c4_took_post_q,u_post_in.skid_hold_q,u_post_in.probe_any,"
                 "u_match.p4_valid_q,u_match.post_query_waiting,u_match.p4_taken,u_match.p4_convert,u_match.p4_join,"
                 "u_match.p4_append,u_match.insert_go,u_match.pull_go,u_match.exit_q,u_match.p4_late_q,"
                 "u_match.p4_freed_q,u_match.p4_order_full,u_match.leave_q,u_match.post_query_count,"
                 "u_match.p4_later,u_match.p4_full_then,u_match.p4_waited_then,u_post_in.ev_posts_queued")
# Each design lacks the other's count signals: exit_q only in the first 2.0 freeze, the occupancy count only in 2.0
QUEUE_OPTIONAL = ("u_match.exit_q,u_match.p4_late_q,u_match.p4_freed_q,u_match.p4_order_full,u_match.leave_q,"
                  "u_match.post_query_count,u_match.p4_later,u_match.p4_full_then,u_match.p4_waited_then")
# The open cases show the rechecks of the overflow queue and the P4 take and convert
OPEN_SIGNALS = ("u_match.c4_pt_clear,u_match.c4_store,u_match.c4_took_post_q,u_match.post_trig_valid,u_post_in.probe_any,"
                "u_post_in.probe_slot_q,u_match.p4_valid_q,u_match.p4_hit_q,u_match.post_query_waiting,u_match.p4_taken,"
                "u_match.p4_convert,u_match.p4_join,u_match.p4_append,u_match.insert_go,u_match.pull_go,"
                "u_post_in.slot_valid_q,u_post_in.slot_trig_q,u_post_in.ev_posts_queued")
# The count cases show the 1.2 freed mask and late flag, or the 2.0 occupancy, beside each P4 decision
COUNT_SIGNALS = ("u_match.c4_pt_clear,u_match.c4_store,u_match.c4_took_post_q,u_post_in.probe_any,u_match.p4_valid_q,"
                 "u_match.post_query_waiting,u_match.p4_pt_full,u_match.p4_taken,u_match.p4_convert,u_match.p4_join,"
                 "u_match.p4_append,u_match.insert_go,u_match.pull_go,u_match.exit_q,u_match.p4_freed_q,"
                 "u_match.p4_late_q,u_match.p4_order_full,u_match.leave_q,u_match.post_query_count,"
                 "u_match.p4_later,u_match.p4_full_then,u_match.p4_waited_then,u_match.post_res_queued,"
                 "u_post_in.ev_posts_queued")
# The review cases add the recheck's yield and the free way of each insert
REVIEW_SIGNALS = ("u_match.c4_pt_clear,u_match.c4_store,u_match.c4_took_post_q,u_match.post_trig_valid,u_post_in.probe_any,"
                  "u_post_in.skid_hold_q,u_match.p4_valid_q,u_match.p4_hit_q,u_match.post_query_waiting,u_match.p4_taken,"
                  "u_match.p4_convert,u_match.p4_yield,u_match.p4_join,u_match.p4_append,u_match.insert_go,"
                  "u_match.p4_free_way,u_match.pull_go,u_match.p4_later,u_match.post_res_queued,u_post_in.ev_posts_queued")
REVIEW_OPTIONAL = "u_match.p4_yield,u_match.p4_later,u_match.post_res_queued,u_post_in.skid_hold_q"
LABELS = {"frozen": "frozen RTL", "patched": "patched RTL", "base": "1.1 design", "fix": "fix"}

parser = argparse.ArgumentParser(description="Trace cases, one a run, on two designs")
parser.add_argument("--frozen", help="bench built from the frozen RTL (release 1.1 trace)")
parser.add_argument("--patched", help="bench built from the patched RTL (release 1.1 trace)")
parser.add_argument("--design", action="append", default=[], metavar="NAME=BENCH",
                    help="a bench by design (base, fix); the last one must pass every case not given in --misses")
parser.add_argument("--test", default="behind", help="run of the trace bench")
parser.add_argument("--out", required=True)
parser.add_argument("--trace", type=int, nargs="*", default=[], help="cases whose signals go into tables")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--period", default="1.111")
parser.add_argument("--rate", help="run of the bench whose cases 0 and 1 print RATE lines, on both designs")
parser.add_argument("--misses", type=int, nargs="*", default=[],
                    help="cases recorded as misses of the last design, which must fail there and be reached")
parser.add_argument("--first-misses", type=int, nargs="*", default=None,
                    help="cases recorded as misses of the first design, which must fail there and no others")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

designs = [entry.split("=", 1) for entry in args.design]
if args.frozen or args.patched:
    designs = [["frozen", args.frozen], ["patched", args.patched]]
if len(designs) != 2 or not all(bench for _, bench in designs):
    sys.exit("run_cases: give two benches, --frozen and --patched or two --design NAME=BENCH")
join = args.test != "behind"
queue = args.test in ("queue", "queue_open", "count_open", "review")
is_open = args.test == "queue_open"
if queue:
    LABELS["base"] = "folded 1.2"


def run(bench, case, folder, vcd=False, test=None):
    os.makedirs(folder, exist_ok=True)
    command = [os.path.abspath(bench), f"+test={test or args.test}", f"+case={case}", f"+period_ns={args.period}"]
    if vcd:
        command.append("+vcd")
    try:
        result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=300)
        text = result.stdout.decode(errors="replace")
    except subprocess.TimeoutExpired:
        text = "BENCH FAIL: run_cases: time-out after 300 s\n"
    with open(os.path.join(folder, f"{test or 'case'}{case}.log"), "w") as handle:
        handle.write(text)
    return text


def verdict(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    failure = next((line for line in lines if "BENCH FAIL" in line), None)
    if failure:
        return "fail: " + failure.split(": ", 2)[-1]
    if lines and lines[-1].strip() == "BENCH PASS":
        return "pass"
    return "no verdict"


def queued(text):
    # POSTS_QUEUED read and expected at the case's own counter check
    match = re.search(r"^POSTS_QUEUED .*(?:joins waiting|hold before|blocked recheck|beside a waiting|behind a held|"
                      r"leaves the queue|made room).*: "
                      r"read (\d+), expected (\d+)", text, re.M)
    return f"{match.group(1)} (expected {match.group(2)})" if match else "-"


# CASE COUNT
first_kind, first_bench = designs[0]
text = run(first_bench, -1, os.path.join(args.out, "count"))
match = re.search(r"^CASES (\d+)", text, re.M)
if not match:
    sys.exit("run_cases: the trace bench printed no case count")
count = int(match.group(1))
if verdict(text) != "pass":
    sys.exit(f"run_cases: the listing run gave {verdict(text)}, not one pass")

# EVERY CASE ON BOTH
rows = {}
with ThreadPoolExecutor(args.jobs) as pool:
    futures = {(kind, case): pool.submit(run, bench, case, os.path.join(args.out, kind))
               for kind, bench in designs for case in range(count)}
    for (kind, case), future in futures.items():
        rows.setdefault(case, {})[kind] = future.result()

status = 0
last_kind = designs[-1][0]
if not join:
    table = ["| case | reached | frozen RTL | patched RTL |", "|---|---|---|---|"]
    for case in range(count):
        frozen, patched = rows[case]["frozen"], rows[case]["patched"]
        line = re.search(r"^CASE (.*?): receive accepted at cycle (\d+) .* accepted cycle (\d+)\), decided at cycle (\d+)",
                         frozen, re.M)
        if not line:
            table.append(f"| {case} | not reached | {verdict(frozen)} | {verdict(patched)} |")
            status = 1
            continue
        name, receive, header, decision = line.groups()
        reached = f"{name}: receive {receive}, header {header} to {decision}"
        table.append(f"| {case} | {reached} | {verdict(frozen)} | {verdict(patched)} |")
        if verdict(patched) != "pass":
            status = 1
elif queue:
    misses = []
    first_misses = []
    header = "| case | test | leave | reached | " + " | ".join(f"{LABELS.get(kind, kind)}: POSTS_QUEUED | "
                                                               f"{LABELS.get(kind, kind)}: result" for kind, _ in designs) + " |"
    table = [header, "|---|---|---|---|" + "---|---|" * len(designs)]
    for case in range(count):
        cells = []
        name = leave = None
        reached = []
        for kind, _ in designs:
            text = rows[case][kind]
            line = re.search(r"^CASE (.*?): leave (.*?), receive accepted at cycle (\d+) into bucket \d+(.*)$", text, re.M)
            if line:
                name, leave = name or line.group(1), leave or line.group(2)
                events = re.sub(r", msg \d+ accepted (\d+) decided (\d+)", r", \1 to \2", line.group(4))
                reached.append(f"{LABELS.get(kind, kind)}: receive {line.group(3)}, headers{events.lstrip(',')}")
            else:
                reached.append(f"{LABELS.get(kind, kind)}: not reached")
                status = 1
            cells.append(queued(text))
            cells.append(verdict(text))
        missed = verdict(rows[case][last_kind]) != "pass"
        if verdict(rows[case][first_kind]) != "pass":
            first_misses.append(case)
        if missed != (case in args.misses):
            status = 1
        if missed:
            misses.append(f"{case} ({name or 'not reached'})")
        table.append(f"| {case} | {name or '-'} | {leave or '-'} | {'; '.join(reached)} | " + " | ".join(cells) + " |")
else:
    header = "| case | test | " + " | ".join(f"{LABELS.get(kind, kind)}: reached | {LABELS.get(kind, kind)}: POSTS_QUEUED"
                                           f" | {LABELS.get(kind, kind)}: result" for kind, _ in designs) + " |"
    table = [header, "|---|---|" + "---|---|---|" * len(designs)]
    for case in range(count):
        cells = []
        name = None
        for kind, _ in designs:
            text = rows[case][kind]
            line = re.search(r"^CASE (.*?): (.*)$", text, re.M)
            if line:
                name = name or line.group(1)
                cells.append(re.sub(r"header #\d+ \(msg (\d+) [^)]*accepted cycle (\d+)\)", r"msg \1 accepted \2",
                                    line.group(2)))
            else:
                cells.append("not reached")
                status = 1
            cells.append(queued(text))
            cells.append(verdict(text))
        if verdict(rows[case][last_kind]) != "pass":
            status = 1
        table.append(f"| {case} | {name or '-'} | " + " | ".join(cells) + " |")
# MISSES OF THE LAST DESIGN
if queue:
    label = LABELS.get(last_kind, last_kind)
    table.append("")
    table.append(f"Failing on the {label}: {', '.join(misses) if misses else 'none'}")
    stale = sorted(set(args.misses) - set(int(item.split()[0]) for item in misses))
    unlisted = [item for item in misses if int(item.split()[0]) not in args.misses]
    if stale:
        table.append(f"Recorded as misses but passing on the {label}: {', '.join(str(case) for case in stale)}")
    if unlisted:
        table.append(f"Failing on the {label} but not recorded as misses: {', '.join(unlisted)}")
    if args.first_misses is not None:
        label = LABELS.get(first_kind, first_kind)
        table.append(f"Failing on the {label}: {', '.join(str(case) for case in first_misses) or 'none'}")
        if first_misses != sorted(args.first_misses):
            status = 1
            table.append(f"Recorded as misses of the {label}: {', '.join(str(case) for case in sorted(args.first_misses))}"
                         f", which differs")
with open(os.path.join(args.out, "cases.md"), "w") as handle:
    handle.write("\n".join(table) + "\n")
print("\n".join(table))

# POST RATE
if args.rate:
    table = ["", "| design | queue | receives | cycles | receives a cycle |", "|---|---|---|---|---|"]
    for kind, bench in designs:
        for case in (0, 1):
            text = run(bench, case, os.path.join(args.out, f"{kind}_rate"), test=args.rate)
            line = re.search(r"^RATE (.*?): (\d+) receives accepted in (\d+) cycles \(([\d.]+) a cycle\)", text, re.M)
            if not line or verdict(text) != "pass":
                print(f"run_cases: {args.rate} case {case} on the {LABELS.get(kind, kind)}: {verdict(text)}, no RATE line")
                status = 1
                continue
            table.append(f"| {LABELS.get(kind, kind)} | {line.group(1)} | {line.group(2)} | {line.group(3)} | {line.group(4)} |")
    with open(os.path.join(args.out, "cases.md"), "a") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))

# SIGNALS OF THE TRACED CASES
for case in args.trace:
    for kind, bench in designs:
        folder = os.path.join(args.out, f"{kind}_vcd{case}")
        text = run(bench, case, folder, vcd=True)
        line = re.search(r"receive accepted at cycle (\d+) .*decided (?:at cycle )?(\d+)", text)
        if not line and join:
            print(f"run_cases: case {case} printed no CASE line on the {LABELS.get(kind, kind)}, so it has no table")
            status = 1
            continue
        if not line:
            sys.exit(f"run_cases: case {case} printed no CASE line on the {LABELS.get(kind, kind)}")
        receive, decision = int(line.group(1)), int(line.group(2))
        # an open case starts its table at its first header, since its receives wait long before
        first_header = re.search(r", msg \d+ accepted (\d+)", text)
        if is_open and first_header:
            receive = int(first_header.group(1))
        table_file = os.path.join(args.out, f"case{case}_{kind}.md")
        command = [sys.executable, os.path.join(os.path.dirname(__file__), "vcd_table.py"),
                   os.path.join(folder, "trace.vcd"), "--first", str(receive), "--last", str(decision + (24 if queue else 12 if join else 8))]
        if is_open:
            command += ["--scope", "tme_tb.dut", "--clock", "u_match.clk", "--signals", OPEN_SIGNALS]
        elif args.test == "review":
            command += ["--scope", "tme_tb.dut", "--clock", "u_match.clk", "--signals", REVIEW_SIGNALS,
                        "--optional", REVIEW_OPTIONAL]
        elif args.test == "count_open":
            command += ["--scope", "tme_tb.dut", "--clock", "u_match.clk", "--signals", COUNT_SIGNALS,
                        "--optional", QUEUE_OPTIONAL]
        elif queue:
            command += ["--scope", "tme_tb.dut", "--clock", "u_match.clk", "--signals", QUEUE_SIGNALS,
                        "--optional", QUEUE_OPTIONAL]
        elif join:
            command += ["--scope", "tme_tb.dut", "--clock", "u_match.clk", "--signals", JOIN_SIGNALS,
                        "--optional", JOIN_OPTIONAL]
        else:
            command += ["--signals", SIGNALS]
        with open(table_file, "w") as handle:
            subprocess.run(command, stdout=handle, check=True)
        print(f"wrote {table_file}")
sys.exit(status)
