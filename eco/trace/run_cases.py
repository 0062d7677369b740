#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SIGNALS = ("hdr_c0_valid,hdr_c1_valid,c2_valid_q,c3_valid_q,adv,rst_valid,rst_ready,c4_pt_clear,"
           "p4_valid_q,p4_hit_q,p4_pt_full,pull_hold_q,p4_append,insert_go,post_res_queued,hdr_dec_valid")

parser = argparse.ArgumentParser(description="Trace cases on the frozen and the patched RTL")
parser.add_argument("--frozen", required=True, help="bench built from the frozen RTL")
parser.add_argument("--patched", required=True, help="bench built from the patched RTL")
parser.add_argument("--out", required=True)
parser.add_argument("--trace", type=int, nargs="*", default=[], help="cases whose signals go into tables")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--period", default="1.111")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)


def run(bench, case, folder, vcd=False):
    os.makedirs(folder, exist_ok=True)
    command = [os.path.abspath(bench), "+test=behind", f"+case={case}", f"+period_ns={args.period}"]
    if vcd:
        command.append("+vcd")
    result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=300)
    text = result.stdout.decode(errors="replace")
    with open(os.path.join(folder, f"case{case}.log"), "w") as handle:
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


# CASE COUNT
text = run(args.frozen, -1, os.path.join(args.out, "count"))
match = re.search(r"^CASES (\d+)", text, re.M)
if not match:
    sys.exit("run_cases: the trace bench printed no case count")
count = int(match.group(1))

# EVERY CASE ON BOTH
rows = {}
with ThreadPoolExecutor(args.jobs) as pool:
    futures = {(kind, case): pool.submit(run, bench, case, os.path.join(args.out, kind))
               for kind, bench in (("frozen", args.frozen), ("patched", args.patched)) for case in range(count)}
    for (kind, case), future in futures.items():
        rows.setdefault(case, {})[kind] = future.result()

status = 0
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
with open(os.path.join(args.out, "cases.md"), "w") as handle:
    handle.write("\n".join(table) + "\n")
print("\n".join(table))

# SIGNALS OF THE TRACED CASES
for case in args.trace:
    for kind, bench in (("frozen", args.frozen), ("patched", args.patched)):
        folder = os.path.join(args.out, f"{kind}_vcd{case}")
        text = run(bench, case, folder, vcd=True)
        line = re.search(r"receive accepted at cycle (\d+) .*decided at cycle (\d+)", text)
        if not line:
            sys.exit(f"run_cases: case {case} printed no CASE line on the {kind} RTL")
        receive, decision = int(line.group(1)), int(line.group(2))
        table_file = os.path.join(args.out, f"case{case}_{kind}.md")
        with open(table_file, "w") as handle:
            subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "vcd_table.py"),
                            os.path.join(folder, "trace.vcd"), "--signals", SIGNALS,
                            "--first", str(receive), "--last", str(decision + 8)], stdout=handle, check=True)
        print(f"wrote {table_file}")
sys.exit(status)
