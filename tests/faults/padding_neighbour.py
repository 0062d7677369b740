#!/usr/bin/env python3
import def_edit

source, target = def_edit.paths("padding_neighbour")
lef, layout = def_edit.load(source, {"COMPONENTS"})

rows = {}
for component in layout.components.values():
    macro = lef.macro(component.master)
    if macro.kind in ("fill", "decap", "block") or not component.placed:
        continue
    box = layout.component_box(component, lef)
    rows.setdefault(box[1], []).append((box[0], box[2], component, len(macro.signal_pins())))

site = min(row["site_width"] for row in layout.rows)
for bottom in sorted(rows):
    cells = sorted(rows[bottom], key=lambda item: item[0])
    for (x0, x1, padded, pins), (next_x0, next_x1, neighbour, _) in zip(cells, cells[1:]):
        if pins >= 5 and neighbour.status == "PLACED" and site <= next_x0 - x1 <= 20 * site:
            text = def_edit.move_component(def_edit.read(source), neighbour.name, x1, neighbour.y)
            def_edit.write(target, text, f"{neighbour.name} moved to abut padded cell {padded.name} "
                                         f"({padded.master}) on its east side")
            raise SystemExit(0)
raise SystemExit("no padded cell with a movable east neighbour found")
