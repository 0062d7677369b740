#!/usr/bin/env python3
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join("build", "eco_cases", "scratch")

# command, expected exit status, text it prints
CONES = ["python3", "eco/cones.py", "cones"]
CASE_LAYOUT = ["--database", "eco/cases/old_cells.txt", "--proof", f"{WORK}/proof", "-o", f"{WORK}/patch.tcl"]
# The case ECOs of tools/eco.mk, built by their own rules at 4 threads; their bases are the release at 8
MAKE = ["make", "--no-print-directory"]
FIRST = "build/eco_cases/hold"
SECOND = "build/eco_cases/hold_2"
STITCH = f"{WORK}/stitch"
SWEEP = f"{WORK}/sweep"
ZEROS = "0" * 64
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
    # BASE
    (MAKE + ["eco_base"], 0, "is the release 2.0 database"),
    (MAKE + ["eco_base", f"eco_base_sha256={ZEROS}"], 2, "is not the release 2.0 database"),
    (MAKE + ["eco_case_hold_2_base", "THREADS=4", f"eco_case_hold_2_base_sha256={ZEROS}"], 2,
     "is not the first case ECO database"),
    (MAKE + ["eco_layout", "THREADS=4"], 2, "eco_patches in tools/eco.mk names no patch"),
    # SOURCES
    (["python3", "eco/sources.py", "eco/cases/hold_ready.patch", f"{WORK}/sources"], 0, "applied to"),
    (["python3", "eco/sources.py", "eco/cases/hold_ready.patch", "eco/cases/hold_ready_2.patch", f"{WORK}/sources_2"],
     0, "eco/cases/hold_ready.patch then eco/cases/hold_ready_2.patch applied"),
    (["python3", "eco/sources.py", "eco/cases/hold_ready.patch", "eco/cases/unchanged.patch", f"{WORK}/unchanged_second"],
     1, "eco/cases/unchanged.patch leaves the copy"),
    # The stitch stage on the placed first case ECO with no room to look for a neighbour
    (["bash", "-c", f"make --no-print-directory eco_case_hold_place THREADS=4 > {WORK}/stitch_build.log 2>&1 && "
      f"rm -rf {STITCH} && mkdir -p {STITCH}/reports && "
      f"ln -s $PWD/{FIRST}/4_place.odb {STITCH}/4_place.odb && cp {FIRST}/4_place_nets.txt {STITCH}/ && "
      f"BUILD_DIR={STITCH} ECO_STITCH_REACH=0.2 laypnr -exit -no_init -no_splash -threads 4 "
      f"-log {STITCH}/stitch.log eco/4_stitch.tcl"], 1, "cannot fill the chains' slots with neighbours within 0.2 um"),
    # The second case ECO's cone patch on the first one's layout, told to keep a cell of the first that its
    # sweep removes
    (["bash", "-c", f"make --no-print-directory eco_case_hold_2_cones THREADS=4 > {WORK}/sweep_build.log 2>&1 && "
      f"rm -rf {SWEEP} && mkdir -p {SWEEP}/reports && "
      "swept=$(awk '/^cells removed/ {on = 1; next} /^[a-z]/ {on = 0} on && $1 ~ /eco_case_hold_cone_/ {print $1; exit}' "
      f"{SECOND}/reports/3_cones.txt) && test -n \"$swept\" && "
      f"(echo \"keep $swept\"; cat {SECOND}/3_cones_patch.tcl) > {SWEEP}/patch.tcl && "
      f"BUILD_DIR={SWEEP} ECO_BASE_ODB={FIRST}/10_eco.odb ECO_PATCH={SWEEP}/patch.tcl "
      f"laypnr -exit -no_init -no_splash -threads 4 -log {SWEEP}/cones.log eco/3_cones.tcl"], 1,
     "of an earlier ECO, whose cone the patch keeps"),
    # The chains of the first case ECO's layout against those of the release, which lack its new flop, and
    # against those that its stitch stage wrote
    (["bash", "-c", f"make --no-print-directory eco_case_hold_layout THREADS=4 > {WORK}/chains_build.log 2>&1 && "
      f"make --no-print-directory eco_scan_chains ECO_BUILD={FIRST}"], 2, "chains that differ"),
    (MAKE + ["eco_scan_chains", f"ECO_BUILD={FIRST}", f"ECO_CHAINS_REFERENCE={FIRST}/reports/4_stitch_chains.txt"], 0,
     "is the same as"),
)


def main():
    os.makedirs(os.path.join(ROOT, WORK), exist_ok=True)
    misses = 0
    for command, status, says in CASES:
        start = time.monotonic()
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=False)
        output = result.stdout + result.stderr
        good = result.returncode == status and says in output
        shown = command[-1].split(" -log ")[-1] if command[0] == "bash" else " ".join(command[1:4])
        print(f"{'ok  ' if good else 'MISS'} exit {result.returncode} (wanted {status}) in "
              f"{time.monotonic() - start:.0f} s: {shown[:100]}")
        if not good:
            print(output[-2000:])
            misses += 1
    print(f"{len(CASES) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
