#!/usr/bin/env python3
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join("build", "eco", "cases")

# command, expected exit status, text it prints
CONES = ["python3", "eco/cones.py", "cones"]
CASE_LAYOUT = ["--database", "eco/cases/old_cells.txt", "--proof", f"{WORK}/proof", "-o", f"{WORK}/patch.tcl"]
STITCH = f"{WORK}/stitch"
SWEEP = f"{WORK}/sweep"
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
    (["make", "--no-print-directory", "eco_base", "eco_base_sha256=" + "0" * 64], 2,
     "is not the release 1.0 database"),
    (["make", "--no-print-directory", "eco_1_2_base", "eco_1_2_base_sha256=" + "0" * 64], 2,
     "is not the release 1.1 database"),
    (["python3", "eco/sources.py", "eco/tme_eco.patch", f"{WORK}/sources"], 0, "applied to"),
    (["python3", "eco/sources.py", "eco/tme_eco.patch", "eco/tme_eco_1_2.patch", f"{WORK}/sources_1_2"], 0,
     "eco/tme_eco.patch then eco/tme_eco_1_2.patch applied"),
    (["python3", "eco/sources.py", "eco/cases/unchanged.patch", f"{WORK}/unchanged"], 1, "unchanged in tb/README.rst"),
    (["python3", "eco/sources.py", "eco/tme_eco.patch", "eco/cases/unchanged.patch", f"{WORK}/unchanged_second"], 1,
     "eco/cases/unchanged.patch leaves the copy"),
    # The stitch stage on the placed 1.2 database with no room to look for a neighbour
    (["bash", "-c", f"rm -rf {STITCH} && mkdir -p {STITCH}/reports && "
      f"ln -s $PWD/build/eco_1_2/4_place.odb {STITCH}/4_place.odb && cp build/eco_1_2/4_place_nets.txt {STITCH}/ && "
      f"BUILD_DIR={STITCH} ECO_STITCH_REACH=0.2 laypnr -exit -no_init -no_splash -threads 4 "
      f"-log {STITCH}/stitch.log eco/4_stitch.tcl"], 1, "cannot fill the chains' slots with neighbours within 0.2 um"),
    # The 1.2 cone patch on the 1.1 database, told to keep the first cell that its sweep removes
    (["bash", "-c", f"rm -rf {SWEEP} && mkdir -p {SWEEP}/reports && "
      "swept=$(awk '/^cells removed/ {on = 1; next} on {print $1; exit}' build/eco_1_2/reports/3_cones.txt) && "
      f"(echo \"keep $swept\"; cat build/eco_1_2/3_cones_patch.tcl) > {SWEEP}/patch.tcl && "
      f"BUILD_DIR={SWEEP} ECO_BASE_ODB=build/eco/10_eco.odb ECO_PATCH={SWEEP}/patch.tcl "
      f"laypnr -exit -no_init -no_splash -threads 4 -log {SWEEP}/cones.log eco/3_cones.tcl"], 1,
     "of an earlier ECO, whose cone the patch keeps"),
    # The chains of the 1.2 layout against those of the release, which lack its two new flops
    (["make", "--no-print-directory", "eco_scan_chains", "ECO_BUILD=build/eco_1_2", "ECO_DEF=build/eco_1_2/9_route.def"], 2,
     "chains that differ"),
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
