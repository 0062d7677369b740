#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

UTILIZATION_MIN = 51.0
UTILIZATION_MAX = 58.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF of the block")
    parser.add_argument("--lef", action="append", default=[], help="LEF file (repeat); default the kit's")
    parser.add_argument("--netlist", help="Verilog netlist for the SLVT count (default the DEF)")
    parser.add_argument("--routed", action="store_true", help="also check the clock trunks (routed DEF)")
    arguments = parser.parse_args()

    lef_arguments = [item for path in arguments.lef for item in ("--lef", path)]
    checks = [
        ("utilization", ["check_utilization.py", arguments.def_file, "--min-util", str(UTILIZATION_MIN),
                         "--max-util", str(UTILIZATION_MAX)] + lef_arguments),
        ("slvt", ["check_slvt.py", arguments.netlist or arguments.def_file]),
        ("padding", ["check_padding.py", arguments.def_file] + lef_arguments),
        ("m7_tracks", ["check_m7_tracks.py", arguments.def_file] + lef_arguments),
        ("floorplan", ["check_floorplan.py", arguments.def_file] + lef_arguments),
    ]
    if arguments.routed:
        checks.append(("clock_trunks", ["check_clock_trunks.py", arguments.def_file] + lef_arguments))

    results = []
    for name, command in checks:
        print(f"==== {name}: {' '.join(command)}", flush=True)
        start = time.time()
        try:
            status = subprocess.run([sys.executable, os.path.join(HERE, command[0])] + command[1:],
                                    check=False).returncode
        except OSError as error:
            print(f"ERROR {error}")
            status = 1
        results.append((name, status, time.time() - start))

    print("==== summary")
    for name, status, seconds in results:
        print(f"{'PASS' if status == 0 else 'FAIL'} {name} ({seconds:.1f} s)")
    failed = [name for name, status, _ in results if status != 0]
    print(f"FIGURE layout_checks_failed {len(failed)}")
    print("FAIL" if failed else "PASS", "check_layout", arguments.def_file)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
