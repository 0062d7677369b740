#!/usr/bin/env python3
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join("build", "flow", "cases")

# fault builder, check and its options, text the check prints
FAULTS = (
    ("padding_neighbour", ["check_padding.py"], "east gap 0.000 um"),
    ("m7_reserved_wire", ["check_m7_tracks.py"], "on reserved track"),
    ("m7_tracks_restored", ["check_m7_tracks.py"], "are not a third"),
    ("macro_orientation", ["check_floorplan.py"], "pins do not face each other"),
    ("macro_keepout", ["check_floorplan.py"], "cells in macro keep-outs"),
    ("pin_side", ["check_floorplan.py"], "is on the east edge, not west"),
    ("m8_wire", ["check_floorplan.py"], "shapes on M8"),
    ("scan_unbalanced", ["check_floorplan.py"], "chains are not balanced"),
    ("scan_sync_end", ["check_floorplan.py"], "ends on a synchroniser's first stage"),
    ("utilization_extra_cells", ["check_utilization.py", "--max-util", "58"], "above 58"),
    ("slvt_netlist", ["check_slvt.py"], "SLVT share"),
    ("lone_way_orientation", ["check_floorplan.py"], "has its pins east, not west"),
    ("regfile_off_edge", ["check_floorplan.py"], "not flush with it"),
    ("pin_span", ["check_floorplan.py"], "not over channel C"),
    ("macro_pin_offtrack", ["check_floorplan.py"], "inward of a pin's centre, outside 2 to 8 nm"),
    ("scan_chain_cut", ["scan_chain_report.py", os.path.join(WORK, "5_scan_chains.txt")], "is broken after"),
    ("spare_missing", ["check_floorplan.py"], "differences from the spare plan"),
    ("spare_scattered", ["check_floorplan.py"], "spare islands spread over"),
)

# A cut of the slow model and the own timing of its ports
LIBERTY_COMPARE = ["compare_liberty.py", "--func", "tests/cases/liberty_func.txt", "--shift", "tests/cases/liberty_shift.txt",
                   "--sdc", "constraints/tme_func.sdc"]
# Own timing whose early clock-to-output of ahb_hreadyout took the worst-slack path, 5.98 ps after the earliest
LIBERTY_EARLY = ["compare_liberty.py", "--func", "tests/cases/liberty_func_early.txt", "--shift",
                 "tests/cases/liberty_shift.txt", "--sdc", "constraints/tme_func.sdc"]

# hand-written cases: file, check and its options, expected exit status, text the check prints
CASES = (
    ("padding_pass.def", ["check_padding.py"], 0, "padding_violations 0"),
    ("padding_fail.def", ["check_padding.py"], 1, "padding_violations 2"),
    ("m7_pass.def", ["check_m7_tracks.py", "--phase", "2"], 0, "m7_reserved_violations 0"),
    ("m7_fail.def", ["check_m7_tracks.py", "--phase", "2"], 1, "m7_reserved_violations 3"),
    ("trunk_pass.def", ["check_clock_trunks.py", "--clock", "core_clk"], 0, "clock_trunk_below_M6_um 0"),
    ("trunk_fail.def", ["check_clock_trunks.py", "--clock", "core_clk"], 1, "VIOLATION root_net M4"),
    ("truncated.def", ["check_utilization.py"], 1, "ERROR"),
    ("eco_report_planted.txt", ["eco_fixes.py", "-o", "build/flow/cases/eco_fixes.txt"], 0, "3 fixes written"),
    ("eco_report_unparsed.txt", ["eco_fixes.py", "-o", "build/flow/cases/eco_fixes.txt"], 1, "unparsed line"),
    ("eco_report_cut.txt", ["eco_fixes.py", "-o", "build/flow/cases/eco_fixes.txt"], 1, "no end line"),
    ("integration_landing_off.def", ["integration_tables.py", "--clock-table", "build/flow/cases/clock_tree.rst",
                                     "--signoff-report", "build/flow/cases/report.json", "--run", "case",
                                     "-o", "build/flow/cases/integration"], 1, "not under the top's M8 strap"),
    ("landings_pass.def", ["check_landings.py"], 0, "PASS check_landings"),
    ("landings_edge.def", ["check_landings.py"], 1, "VSS landing on M7 at (0.576, 19.386) to (0.608, 21.114) um is under no M8 strap"),
    ("integration_landing_off.def", ["check_landings.py"], 1, "VSS landing on M7 at (0.192, 16.416)"),
    ("abstract_pass.lef", ["check_abstract.py", "tests/cases/abstract.def"], 0, "PASS check_abstract"),
    ("abstract_reserved.lef", ["check_abstract.py", "tests/cases/abstract.def"], 1,
     "1 of 56 reserved M7 tracks are not open"),
    ("abstract_edge.lef", ["check_abstract.py", "tests/cases/abstract.def"], 1, "hdr_valid is on the east edge, not west"),
    ("abstract_m8.lef", ["check_abstract.py", "tests/cases/abstract.def"], 1, "1 shapes on M8"),
    ("liberty_pass.lib", LIBERTY_COMPARE, 0, "PASS compare_liberty"),
    ("liberty_moved.lib", LIBERTY_COMPARE, 1, "OVER setup ahb_hready fab_clk rise"),
    ("liberty_pass.lib", LIBERTY_EARLY, 1, "OVER early ahb_hreadyout fab_clk rise"),
    ("power_instances.tsv", ["power_by_kind.py", "tests/cases/power_report.json", "--run", "case"], 0,
     "hold buffers                    1     0.000"),
    ("power_instances_cut.tsv", ["power_by_kind.py", "tests/cases/power_report.json", "--run", "case"], 1,
     "unparsed power on line 3"),
)


def run(command):
    result = subprocess.run([sys.executable] + command, cwd=ROOT, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def main():
    os.makedirs(os.path.join(ROOT, WORK), exist_ok=True)
    if len(sys.argv) > 1:
        good = sys.argv[1]
    else:
        good = os.path.join(WORK, "good.def")
        status, output = run(["tests/cases/make_layout_case.py", good])
        if status:
            print(output)
            return 1
    misses = []

    status, output = run(["scripts/check_layout.py", good])
    print(f"{'ok  ' if status == 0 else 'MISS'} check_layout passes on {good}")
    if status:
        print(output)
        misses.append("check_layout on the good layout")

    status, output = run(["scripts/scan_chain_report.py", good, os.path.join(WORK, "5_scan_chains.txt")])
    print(f"{'ok  ' if status == 0 else 'MISS'} scan_chain_report passes on {good}")
    if status:
        print(output)
        misses.append("scan_chain_report on the good layout")

    for name, check, says in FAULTS:
        suffix = ".def"
        target = os.path.join(WORK, "faults", name + suffix)
        status, output = run([f"tests/faults/{name}.py", good, target])
        if status:
            print(f"MISS builder {name}: {output.strip()}")
            misses.append(name)
            continue
        status, output = run([f"scripts/{check[0]}", target] + check[1:])
        caught = status == 1 and says in output and "Traceback" not in output
        print(f"{'ok  ' if caught else 'MISS'} {name}: {check[0]} exit {status}, says '{says}': {says in output}")
        if not caught:
            misses.append(name)

    for file_name, check, expected, says in CASES:
        path = os.path.join("tests", "cases", file_name)
        status, output = run([f"scripts/{check[0]}", path] + check[1:])
        good_result = status == expected and says in output and "Traceback" not in output
        print(f"{'ok  ' if good_result else 'MISS'} {file_name}: {check[0]} exit {status} (expected {expected}), "
              f"says '{says}': {says in output}")
        if not good_result:
            print(output)
            misses.append(file_name)

    print(f"{len(misses)} misses" + (f": {', '.join(misses)}" if misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
