#!/usr/bin/env python3
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join("build", "eco", "cases")

# command, expected exit status, text it prints
CONES = ["python3", "eco/cones.py", "cones"]
CASE_LAYOUT = ["--database", "eco/cases/old_cells.txt", "--proof", f"{WORK}/proof", "-o", f"{WORK}/patch.tcl"]
# Cases on a 1.x database or on 1.x sources (base hash checks, patches applied to rtl/, the stitch and sweep
# stages, the chain comparison) left with the fold into rtl/; they come back on the 2.0 database.
CASES = (
    (["python3", "eco/cones.py", "registers", "eco/cases/old.v", "eco/cases/old.v"], 0, "the same names"),
    (["python3", "eco/cones.py", "registers", "eco/cases/old.v", "eco/cases/extra_flop.v"], 1,
     "1 registers that the old lacks"),
    (["python3", "eco/cones.py", "registers", "eco/cases/old.v", "eco/cases/extra_flop.v",
      "--new-register", "u_match.extra_q"], 0, "1 that the patch adds"),
    (["python3", "eco/cones.py", "registers", "eco/cases/old.v", "eco/cases/extra_flop.v",
      "--new-register", "u_match.other_q"], 1, "1 registers that the old lacks"),
    (CONES + ["eco/cases/old_core.v", "eco/cases/flop_clock_buffer.v", "--new-register", "u_match.extra_q",
              "--database-netlist", "eco/cases/old_core.v"] + CASE_LAYOUT, 1, "not by the core_clk port itself"),
    (CONES + ["eco/cases/old.v", "eco/cases/old.v", "--database-netlist", "eco/cases/layout_differs.v"] + CASE_LAYOUT,
     1, "differ at 1 endpoints"),
    (["python3", "eco/fix_report.py", "tests/cases/eco_report_planted.txt", "-o", f"{WORK}/planted.txt", "--empty"], 1,
     "still lists 3 violations"),
    (["python3", "eco/fix_report.py", "tests/cases/eco_report_cut.txt", "-o", f"{WORK}/cut.txt"], 1, "no end line"),
    (["python3", "eco/sources.py", "eco/cases/unchanged.patch", f"{WORK}/unchanged"], 1, "unchanged in tb/README.rst"),
)


def main():
    os.makedirs(os.path.join(ROOT, WORK), exist_ok=True)
    misses = 0
    for command, status, says in CASES:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=False)
        output = result.stdout + result.stderr
        good = result.returncode == status and says in output
        shown = command[-1].split(" -log ")[-1] if command[0] == "bash" else " ".join(command[1:4])
        print(f"{'ok  ' if good else 'MISS'} exit {result.returncode} (wanted {status}): {shown[:100]}")
        if not good:
            print(output[-2000:])
            misses += 1
    print(f"{len(CASES) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
