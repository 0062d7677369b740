#!/usr/bin/env python3
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join("build", "eco", "cases")

# command, expected exit status, text it prints
CASES = (
    (["python3", "eco/cones.py", "registers", "eco/cases/old.v", "eco/cases/old.v"], 0, "the same names"),
    (["python3", "eco/cones.py", "registers", "eco/cases/old.v", "eco/cases/extra_flop.v"], 1,
     "1 registers that the old lacks"),
    (["python3", "eco/fix_report.py", "tests/cases/eco_report_planted.txt", "-o", f"{WORK}/planted.txt", "--empty"], 1,
     "still lists 3 violations"),
    (["python3", "eco/fix_report.py", "tests/cases/eco_report_cut.txt", "-o", f"{WORK}/cut.txt"], 1, "no end line"),
    (["make", "--no-print-directory", "eco_base", "ECO_BASE_SHA256=" + "0" * 64], 2, "is not the release 1.0 database"),
    (["python3", "eco/sources.py", "eco/tme_eco.patch", f"{WORK}/sources"], 0, "applied to"),
    (["python3", "eco/sources.py", "eco/cases/unchanged.patch", f"{WORK}/unchanged"], 1, "is unchanged in tb/README.rst"),
)


def main():
    os.makedirs(os.path.join(ROOT, WORK), exist_ok=True)
    misses = 0
    for command, status, says in CASES:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=False)
        output = result.stdout + result.stderr
        good = result.returncode == status and says in output
        print(f"{'ok  ' if good else 'MISS'} exit {result.returncode} (wanted {status}): {' '.join(command[1:4])}")
        if not good:
            print(output[-2000:])
            misses += 1
    print(f"{len(CASES) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
