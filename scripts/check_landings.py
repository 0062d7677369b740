#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import LayoutError, figure, flow_settings_path, read_def, read_tcl_settings, run_check  # noqa: E402

SUPPLIES = ("VDD", "VSS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=flow_settings_path())
    arguments = parser.parse_args()

    settings = read_tcl_settings(arguments.settings)
    layout = read_def(arguments.def_file, sections={"PINS"})
    units = layout.units
    pitch = float(settings["strap_pitch"]) * units
    offsets = {"VDD": float(settings["vdd_strap_offset"]) * units, "VSS": float(settings["vss_strap_offset"]) * units}
    # A landing is centred on the line of a top's M8 strap, where the top drops its vias
    same = 1
    layer = settings.get("reserved_layer", "M7")

    misses = []
    for net in SUPPLIES:
        pin = layout.pins.get(net)
        if pin is None or not pin.is_supply:
            raise LayoutError(f"{arguments.def_file}: no supply pin {net}")
        shapes = pin.absolute_shapes()
        if not shapes:
            raise LayoutError(f"{arguments.def_file}: supply pin {net} has no placed shape")
        straps = set()
        for shape_layer, (x0, y0, x1, y1) in shapes:
            step = round(((y0 + y1) / 2 - offsets[net]) / pitch)
            centre = offsets[net] + step * pitch
            if shape_layer != layer or abs((y0 + y1) / 2 - centre) > same or step < 0:
                misses.append(f"{net} landing on {shape_layer} at ({x0 / units:.3f}, {y0 / units:.3f}) to "
                              f"({x1 / units:.3f}, {y1 / units:.3f}) um is under no M8 strap of the top "
                              f"({net} at {offsets[net] / units:g} + {pitch / units:g} k um)")
                continue
            straps.add(step)
        figure(f"landings_{net}", len(shapes))
        figure(f"straps_fed_{net}", len(straps))

    for miss in misses:
        print(f"FAIL {miss}")
    print(f"{'FAIL' if misses else 'PASS'} check_landings {arguments.def_file}")
    return bool(misses)


if __name__ == "__main__":
    run_check(main)
