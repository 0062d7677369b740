#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import (LayoutError, add_lef_arguments, figure, kit_track_file, load,  # noqa: E402
                           flow_settings_path, net_shapes, read_tcl_settings, run_check, transform_rect)

PERIOD = 3
LISTED = 20


def kit_grid(lef, layer, track_file):
    """(offset, pitch) of the layer's preferred-direction tracks in microns."""
    info = lef.layers.get(layer)
    if info is None or info.pitch is None:
        raise LayoutError(f"layer {layer} has no PITCH in the technology LEF")
    offset = info.offset
    if track_file and os.path.isfile(track_file):
        pattern = re.compile(rf"^\s*make_tracks\s+{layer}\s+(.*)$")
        with open(track_file, encoding="utf-8") as handle:
            for line in handle:
                match = pattern.match(line)
                if not match:
                    continue
                options = match.group(1).split()
                values = dict(zip(options[0::2], options[1::2]))
                axis = "x" if info.direction == "VERTICAL" else "y"
                kit_pitch = float(values[f"-{axis}_pitch"])
                kit_offset = float(values[f"-{axis}_offset"])
                if abs(kit_pitch - info.pitch) > 1e-6:
                    raise LayoutError(f"{layer} pitch {kit_pitch} in {track_file} differs from the LEF's {info.pitch}")
                if offset is not None and abs(offset - kit_offset) > 1e-6:
                    raise LayoutError(f"{layer} offset {kit_offset} in {track_file} differs from the LEF's {offset}")
                offset = kit_offset
    if offset is None:
        raise LayoutError(f"no offset for {layer}: neither the LEF nor the kit's track set-up gives one")
    return offset, info.pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF")
    add_lef_arguments(parser)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--phase", type=int, choices=range(PERIOD),
                        help="index modulo 3 of the reserved tracks (default: the flow's settings)")
    parser.add_argument("--settings", default=flow_settings_path(),
                        help="flow settings giving reserved_index (default %(default)s)")
    parser.add_argument("--tracks", default=None,
                        help="kit track set-up (default $FLOW_HOME/platforms/asap7/openRoad/make_tracks.tcl)")
    arguments = parser.parse_args()

    lef, layout = load(arguments.def_file, arguments)
    layer = arguments.layer
    units = layout.units
    info = lef.layers.get(layer)
    if info is None or info.width is None:
        raise LayoutError(f"layer {layer} has no WIDTH in the LEF")
    if info.direction != "VERTICAL":
        raise LayoutError(f"layer {layer} is not vertical; this check reserves x tracks")
    offset, pitch = kit_grid(lef, layer, arguments.tracks or kit_track_file())
    offset = round(offset * units)
    pitch = round(pitch * units)
    half_width = round(info.width * units) // 2
    base = layout.die[0] + offset
    grid_count = (layout.die[2] - half_width - base) // pitch + 1
    if grid_count < PERIOD:
        raise LayoutError("fewer than three M7 tracks across the die")

    # TRACKS OF THE DEF
    present = set()
    statements = [track for track in layout.tracks if track["axis"] == "X" and layer in track["layers"]]
    if not statements:
        raise LayoutError(f"{arguments.def_file}: no TRACKS X for {layer}")
    off_grid = 0
    for track in statements:
        for index in range(track["count"]):
            position = track["start"] + index * track["step"]
            if (position - base) % pitch:
                off_grid += 1
                continue
            present.add((position - base) // pitch)
    absent = {index for index in range(grid_count) if index not in present}
    phases = {index % PERIOD for index in absent}
    if arguments.phase is None and os.path.isfile(arguments.settings):
        settings = read_tcl_settings(arguments.settings)
        if "reserved_index" in settings:
            if settings.get("reserved_layer", layer) != layer or int(settings.get("reserved_period", PERIOD)) != PERIOD:
                raise LayoutError(f"{arguments.settings} reserves {settings.get('reserved_layer')} "
                                  f"every {settings.get('reserved_period')} tracks, not {layer} every {PERIOD}")
            arguments.phase = int(settings["reserved_index"])
            print(f"phase {arguments.phase} from {arguments.settings}")
    if arguments.phase is not None:
        phase = arguments.phase
    elif len(phases) == 1:
        phase = phases.pop()
    else:
        phase = None
    reserved = {index for index in range(grid_count) if phase is not None and index % PERIOD == phase}

    figure("m7_grid_tracks", grid_count)
    figure("m7_tracks_in_def", len(present))
    figure("m7_tracks_missing_in_def", len(absent))
    figure("m7_tracks_off_grid", off_grid)
    failed = False
    if phase is None:
        print(f"FAIL the DEF's {layer} tracks leave out no single phase of every third track "
              f"({len(absent)} of {grid_count} missing, phases {sorted({index % PERIOD for index in absent})})")
        failed = True
    else:
        figure("m7_reserved_phase", phase)
        figure("m7_reserved_tracks", len(reserved))
        expected_low = grid_count // PERIOD
        expected_high = -(-grid_count // PERIOD)
        if absent != reserved:
            extra = sorted(absent - reserved)[:5]
            kept = sorted(reserved - absent)[:5]
            print(f"FAIL the DEF's {layer} tracks do not leave out exactly the reserved tracks of phase {phase} "
                  f"(reserved tracks still in the DEF: {len(reserved - absent)}, e.g. {kept}; "
                  f"other tracks missing: {len(absent - reserved)}, e.g. {extra})")
            failed = True
        if not expected_low <= len(absent & reserved) <= expected_high or len(absent) != len(reserved):
            print(f"FAIL reserved {layer} tracks {len(absent)} are not a third of {grid_count}")
            failed = True
        if off_grid:
            print(f"FAIL {off_grid} {layer} tracks of the DEF are off the kit's grid")
            failed = True

    # EVERY M7 SHAPE
    shapes = []
    for net in list(layout.special_nets.values()) + list(layout.nets.values()):
        for shape_layer, rect, kind in net_shapes(layout, net):
            if shape_layer == layer:
                shapes.append((rect, f"{'special net' if net.special else 'net'} {net.name} {kind}"))
    for pin in layout.pins.values():
        for shape_layer, rect in pin.absolute_shapes():
            if shape_layer == layer:
                shapes.append((rect, f"pin {pin.name}"))
    for component in layout.components.values():
        macro = lef.macro(component.master)
        geometry = [(shape_layer, rect) for pin in macro.pins.values() for shape_layer, rect in pin.shapes]
        geometry += macro.obstructions
        if not component.placed:
            continue
        for shape_layer, rect in geometry:
            if shape_layer != layer:
                continue
            local = transform_rect(component.orient, rect, macro.width, macro.height)
            shapes.append(((round(local[0] * units) + component.x, round(local[1] * units) + component.y,
                            round(local[2] * units) + component.x, round(local[3] * units) + component.y),
                           f"instance {component.name} ({component.master})"))
    figure("m7_shapes", len(shapes))

    violations = []
    if phase is not None:
        for rect, owner in shapes:
            first = (rect[0] - half_width - base) // pitch
            last = (rect[2] + half_width - base) // pitch + 1
            for index in range(max(first, 0), min(last, grid_count - 1) + 1):
                if index % PERIOD != phase:
                    continue
                centre = base + index * pitch
                if rect[0] < centre + half_width and rect[2] > centre - half_width:
                    violations.append((owner, rect, centre))
                    break
    figure("m7_reserved_violations", len(violations))
    for owner, rect, centre in violations[:LISTED]:
        print(f"VIOLATION {owner} x {rect[0] / units:.3f}..{rect[2] / units:.3f} y {rect[1] / units:.3f}..{rect[3] / units:.3f}"
              f" on reserved track x={centre / units:.3f}")
    if len(violations) > LISTED:
        print(f"... {len(violations) - LISTED} more")
    if violations:
        failed = True
    print("FAIL" if failed else "PASS", "check_m7_tracks", arguments.def_file)
    return failed


if __name__ == "__main__":
    run_check(main)
