#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts"))

import layout_reader  # noqa: E402

UNITS = 1000
SITE = 54
ROW = 270
MARGIN = 2160
CORE_SITES = 3846
CORE_ROWS = 484
WIDTH = CORE_SITES * SITE + 2 * MARGIN
HEIGHT = CORE_ROWS * ROW + 2 * MARGIN
CORE = (MARGIN, MARGIN, MARGIN + CORE_SITES * SITE, MARGIN + CORE_ROWS * ROW)

RAM = (16720, 84000)
REGFILE = (8360, 33600)
HALO = 1080
RAM_CHANNEL = 12960
REGFILE_CHANNEL = 8640
REGFILE_PAIR_GAP = 108
COLUMN_GAP = 8640

FLOP = 1350
FLOP_SITES = FLOP // SITE
TAP = 108
BUFFER = 270
GATE = 972
UTILIZATION = 0.52
FAB_FLOPS = 240
CORE_CHAINS = 23
ISLAND_SITES = 80

M5_OFFSET = 12
M5_PITCH = 48
M7_OFFSET = 16
M7_PITCH = 64
RESERVED_INDEX = 2


def on_track(x, orient, width, direction=1):
    while True:
        centre = x + (width - 12 if orient == "FN" else 12)
        track = M5_OFFSET + round((centre - M5_OFFSET) / M5_PITCH) * M5_PITCH
        inward = centre - track if orient == "FN" else track - centre
        if 2 <= inward <= 8:
            return x
        x += direction * SITE


def macros():
    result = []
    top = CORE[3]
    x = CORE[0] + 2160
    north_row = (("u_ptab/u_pt_way0/u_ram", "FN", 0), ("u_ptab/u_pt_way1/u_ram", "N", RAM_CHANNEL),
                 ("u_ptab/u_pt_way2/u_ram", "N", RAM_CHANNEL), ("u_uxs/u_ux_way0/u_ram", "FN", 0),
                 ("u_uxs/u_ux_way1/u_ram", "N", RAM_CHANNEL))
    for name, orient, space in north_row:
        x = on_track(x + space, orient, RAM[0])
        result.append((name, "fakeram_256x128", x, top - RAM[1], orient))
        x += RAM[0]
    row_end = x
    east = CORE[0] + (CORE[2] - CORE[0] - REGFILE[0]) // SITE * SITE
    for names, y in ((("u_resume/u_rs_lo/u_rf", "u_resume/u_rs_hi/u_rf"), top - REGFILE[1]),
                     (("u_stage/u_ps_0/u_rf", "u_stage/u_ps_1/u_rf", "u_stage/u_ps_2/u_rf", "u_stage/u_ps_3/u_rf"),
                      CORE[1])):
        x = east
        for index, name in enumerate(reversed(names)):
            orient = "N" if index % 2 == 0 else "FN"
            x = on_track(x, orient, REGFILE[0], -1)
            result.append((name, "fakeregfile_128x64", x, y, orient))
            space = REGFILE_CHANNEL if index % 2 == 0 else REGFILE_PAIR_GAP
            x = x - space - REGFILE[0]
        assert x + REGFILE[0] + REGFILE_PAIR_GAP >= row_end + COLUMN_GAP, "east column does not fit"
    return result


def keepouts(placed):
    boxes = []
    for _, master, x, y, _ in placed:
        width, height = RAM if master == "fakeram_256x128" else REGFILE
        boxes.append((x - HALO, y - HALO, x + width + HALO, y + height + HALO))
    return boxes


class Arguments:
    lef = []


def spare_islands(boxes):
    """Cells of the flow's spare plan, an island at each grid point, at the nearest place clear of the keep-outs."""
    settings = layout_reader.read_tcl_settings(layout_reader.flow_settings_path())
    columns, rows, island = layout_reader.spare_plan(settings)
    lef = layout_reader.read_lefs(Arguments)
    slots = []
    x = y = 0
    for kind, (master, count) in island.items():
        macro = lef.macro(master)
        pad = SITE if len(macro.signal_pins()) >= 5 else 0
        width = round(macro.width * UNITS)
        for index in range(count):
            if x + width + 2 * pad > ISLAND_SITES * SITE:
                x, y = 0, y + ROW
            slots.append((kind, index, master, x + pad, y))
            x += width + 2 * pad
    size = (ISLAND_SITES * SITE, y + ROW)
    steps = sorted(((dx, dy) for dx in range(-40, 41) for dy in range(-40, 41)),
                   key=lambda step: (step[0] * 20 * SITE) ** 2 + (step[1] * 4 * ROW) ** 2)
    cells = []
    islands = []
    for row in range(rows):
        for column in range(columns):
            point_x = CORE[0] + (2 * column + 1) * (CORE[2] - CORE[0]) // (2 * columns)
            point_y = CORE[1] + (2 * row + 1) * (CORE[3] - CORE[1]) // (2 * rows)
            for dx, dy in steps:
                x0 = CORE[0] + (point_x - size[0] // 2 - CORE[0]) // SITE * SITE + dx * 20 * SITE
                y0 = CORE[1] + (point_y - size[1] // 2 - CORE[1]) // ROW * ROW + dy * 4 * ROW
                box = (x0 - SITE, y0, x0 + size[0] + SITE, y0 + size[1])
                if CORE[0] + TAP + SITE <= box[0] and box[2] <= CORE[2] and CORE[1] <= y0 \
                        and box[3] <= CORE[3] and not any(overlap(box, keepout) for keepout in boxes):
                    break
            else:
                raise SystemExit(f"no place for spare island x{column}_y{row}")
            islands.append(box)
            for kind, index, master, x, y in slots:
                orient = "N" if (y0 + y - CORE[1]) // ROW % 2 == 0 else "FS"
                cells.append((f"spare_x{column}_y{row}_{kind}_{index}", master, x0 + x, y0 + y, orient))
    area = sum(count * lef.macro(master).width * lef.macro(master).height * UNITS * UNITS
               for master, count in island.values()) * columns * rows
    return cells, islands, area


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def ports():
    groups = {
        "west": ["hdr_valid", "hdr_ready", "hdr_dec_valid", "hdr_dec_drop", "pl_valid", "pl_ready", "pl_last",
                 "pl_err"] + [f"hdr_data[{i}]" for i in range(256)] + [f"pl_data[{i}]" for i in range(256)]
                + [f"pl_keep[{i}]" for i in range(32)],
        "east": ["dma_tvalid", "dma_tready", "dma_tlast", "rsp_valid", "rsp_ready"]
                + [f"dma_tdata[{i}]" for i in range(256)] + [f"dma_tkeep[{i}]" for i in range(32)]
                + [f"dma_tuser[{i}]" for i in range(64)] + [f"rsp_data[{i}]" for i in range(128)],
        "north": ["post_valid", "post_ready"] + [f"post_data[{i}]" for i in range(128)],
        "south": ["ahb_hsel", "ahb_hwrite", "ahb_hready", "ahb_hreadyout", "ahb_hresp", "core_clk", "fab_clk",
                  "core_rst_n", "fab_rst_n", "scan_en"] + [f"ahb_haddr[{i}]" for i in range(12)]
                 + [f"ahb_htrans[{i}]" for i in range(2)] + [f"ahb_hsize[{i}]" for i in range(3)]
                 + [f"ahb_hwdata[{i}]" for i in range(32)] + [f"ahb_hrdata[{i}]" for i in range(32)]
                 + [f"scan_in[{i}]" for i in range(24)] + [f"scan_out[{i}]" for i in range(24)],
    }
    outputs = ("hdr_ready", "hdr_dec_valid", "hdr_dec_drop", "pl_ready", "dma_tvalid", "dma_tlast", "dma_tdata",
               "dma_tkeep", "dma_tuser", "rsp_valid", "rsp_data", "post_ready", "ahb_hreadyout", "ahb_hresp",
               "ahb_hrdata", "scan_out")
    placed = {name: (x, y) for name, _, x, y, _ in macros()}
    spans = {
        "west": (10000, HEIGHT - 10000),
        "south": (10000, WIDTH - 10000),
        "east": (CORE[1] + REGFILE[1] + 2000, CORE[3] - REGFILE[1] - 2000),
        "north": (placed["u_uxs/u_ux_way0/u_ram"][0] + RAM[0] + 500, placed["u_uxs/u_ux_way1/u_ram"][0] - 500),
    }
    result = []
    for side, names in groups.items():
        start, end = spans[side]
        step = (end - start) // len(names)
        for index, name in enumerate(names):
            offset = start + index * step
            direction = "OUTPUT" if name.split("[")[0] in outputs else "INPUT"
            if side == "west":
                result.append((name, direction, "M4", (0, 12 + (offset // 48) * 48), "E"))
            elif side == "east":
                result.append((name, direction, "M4", (WIDTH, 12 + (offset // 48) * 48), "W"))
            elif side == "north":
                result.append((name, direction, "M5", (12 + (offset // 48) * 48, HEIGHT), "S"))
            else:
                result.append((name, direction, "M5", (12 + (offset // 48) * 48, 0), "N"))
    return result


def place_cells(boxes, count):
    """Left to right in every row: one tap, then flops with one free site between them."""
    cells = []
    flops = []
    taps = []
    for row in range(CORE_ROWS):
        y = CORE[1] + row * ROW
        orient = "N" if row % 2 == 0 else "FS"
        blocked = sorted((box[0], box[2]) for box in boxes if box[1] < y + ROW and y < box[3])
        taps.append((f"TAP_{row}", "TAPCELL_ASAP7_75t_R", CORE[0], y, orient))
        x = CORE[0] + TAP + SITE
        while x + FLOP <= CORE[2] and len(flops) < count:
            hit = next((span for span in blocked if span[0] < x + FLOP and x < span[1]), None)
            if hit:
                x = CORE[0] + ((hit[1] - CORE[0] + SITE - 1) // SITE) * SITE + SITE
                continue
            flops.append((x, y, orient))
            x += FLOP + SITE
        if len(flops) >= count:
            break
    cells.extend(taps)
    return cells, flops


def main():
    if len(sys.argv) != 2:
        print("usage: make_layout_case.py OUTPUT.def")
        return 1
    placed = macros()
    boxes = keepouts(placed)
    available = (CORE[2] - CORE[0]) * (CORE[3] - CORE[1])
    for _, master, _, _, _ in placed:
        width, height = RAM if master == "fakeram_256x128" else REGFILE
        available -= width * height
    # the spare islands, and two buffers and a clock gate beside the flops
    spares, islands, spare_area = spare_islands(boxes)
    count = int((UTILIZATION * available - spare_area) / (FLOP * ROW)) - 3
    taps, positions = place_cells(boxes + islands, count + 3)
    spare = positions[count:]
    positions = positions[:count]

    # FLOPS, CHAINS BY LOCATION
    flops = []
    flavours = ("R", "R", "L", "R", "SL", "L", "R")
    for index, (x, y, orient) in enumerate(positions):
        flavour = flavours[index % len(flavours)]
        flops.append([f"u_core/q_reg_{index}", f"SDFHx1_ASAP7_75t_{flavour}", x, y, orient])
    fab = flops[-FAB_FLOPS:]
    spare_flops = [[name, master, x, y, orient] for name, master, x, y, orient in spares
                   if layout_reader.is_scan_flop(master)]
    core = flops[:-FAB_FLOPS] + spare_flops
    for index, flop in enumerate(fab):
        flop[0] = f"u_regs/q_reg_{index}"
    fab[FAB_FLOPS // 2][0] = "u_regs/u_sync_cfg/stage1_q_reg"
    fab[-1][0] = "u_regs/u_sync_cfg/stage2_q_reg"
    chains = []
    size, extra = divmod(len(core), CORE_CHAINS)
    start = 0
    for chain in range(CORE_CHAINS):
        length = size + (1 if chain < extra else 0)
        chains.append(core[start:start + length])
        start += length
    chains.append(fab)

    buffer_position, gate_position, clock_position = spare[:3]
    extra_cells = [("u_scan/u_buf", "BUFx2_ASAP7_75t_R") + buffer_position,
               ("u_clk/u_gate", "ICGx1_ASAP7_75t_R") + gate_position,
               ("u_clk/u_root", "BUFx2_ASAP7_75t_R") + clock_position]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tme ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;"]
    for row in range(CORE_ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {CORE[0]} {CORE[1] + row * ROW} {orient} DO {CORE_SITES} BY 1 STEP {SITE} 0 ;")
    count_m7 = (WIDTH - 16 - M7_OFFSET) // M7_PITCH + 1
    for phase in range(3):
        if phase == RESERVED_INDEX:
            continue
        tracks = len(range(phase, count_m7, 3))
        lines.append(f"TRACKS X {M7_OFFSET + phase * M7_PITCH} DO {tracks} STEP {3 * M7_PITCH} LAYER M7 ;")
    lines.append(f"TRACKS Y {M7_OFFSET} DO {(HEIGHT - 16) // M7_PITCH} STEP {M7_PITCH} LAYER M7 ;")
    lines.append(f"TRACKS X 12 DO {(WIDTH - 12) // 48} STEP 48 LAYER M6 ;")
    lines.append(f"TRACKS X {M5_OFFSET} DO {(WIDTH - M5_OFFSET) // M5_PITCH} STEP {M5_PITCH} LAYER M5 ;")

    # COMPONENTS
    components = []
    for name, master, x, y, orient in placed:
        components.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} + HALO {HALO} {HALO} {HALO} {HALO} ;")
    for name, master, x, y, orient in taps:
        components.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;")
    for name, master, x, y, orient in flops:
        components.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    for name, master, x, y, orient in extra_cells + spares:
        components.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines.extend(components)
    lines.append("END COMPONENTS")

    # PINS
    pins = ports()
    landings = []
    for k in range(HEIGHT // 21600 + 1):
        for net, offset in (("VDD", 5400), ("VSS", 16200)):
            y = offset + k * 21600
            if y + 300 > CORE[3]:
                continue
            for x_index in range(8, (WIDTH - 200) // M7_PITCH, 169):
                if x_index % 3 == RESERVED_INDEX:
                    x_index += 1
                landings.append((net, M7_OFFSET + x_index * M7_PITCH, y))
    lines.append(f"PINS {len(pins) + 2} ;")
    for net in ("VDD", "VSS"):
        own = [landing for landing in landings if landing[0] == net]
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        for _, x, y in own:
            lines.append(f"      + PORT + LAYER M7 ( -16 -864 ) ( 16 864 ) + FIXED ( {x} {y} ) N")
        lines[-1] += " ;"
    for name, direction, layer, (x, y), orient in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -12 0 ) ( 12 96 ) + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END PINS")

    # SPECIALNETS
    lines.append("SPECIALNETS 2 ;")
    for net, offset in (("VDD", 5400), ("VSS", 16200)):
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"    - {net} ( * {net} ) + USE {use}")
        parts = []
        for k in range(HEIGHT // 21600 + 1):
            y = offset + k * 21600
            if y + 300 > CORE[3]:
                continue
            parts.append(f"M6 544 + SHAPE STRIPE ( {CORE[0]} {y} ) ( {CORE[2]} {y} )")
        for _, x, y in [landing for landing in landings if landing[0] == net]:
            parts.append(f"M7 32 + SHAPE STRIPE ( {x} {y - 864} ) ( {x} {y + 864} )")
            parts.append(f"M6 0 + SHAPE STRIPE ( {x} {y} ) VIA67")
        lines.append("      + ROUTED " + "\n      NEW ".join(parts) + " ;")
    lines.append("END SPECIALNETS")

    # NETS
    nets = []
    clock_gated = [flop[0] for chain in chains[:CORE_CHAINS] for flop in chain]
    nets.append(("core_clk", ["( PIN core_clk )", "( u_clk/u_root A )"], None))
    nets.append(("clk_root", ["( u_clk/u_root Y )", "( u_clk/u_gate CLK )"]
                 + [f"( {name} CLK )" for name in clock_gated[:100]], None))
    nets.append(("clk_gated", ["( u_clk/u_gate GCLK )"] + [f"( {name} CLK )" for name in clock_gated[100:]], None))
    nets.append(("fab_clk", ["( PIN fab_clk )"] + [f"( {flop[0]} CLK )" for flop in fab], None))
    nets.append(("scan_en", ["( PIN scan_en )", "( u_clk/u_gate SE )"]
                 + [f"( {flop[0]} SE )" for flop in flops + spare_flops], None))
    for chain_index, chain in enumerate(chains):
        port_in = f"scan_in[{chain_index}]"
        port_out = f"scan_out[{chain_index}]"
        routing = None
        if chain_index == 0:
            x = M7_OFFSET + 300 * M7_PITCH
            routing = (f"+ ROUTED M7 ( {x} 20000 ) ( {x} 60000 )\n      NEW M6 ( {x} 20000 ) VIA67")
        nets.append((port_in, [f"( PIN {port_in} )", f"( {chain[0][0]} SI )"], routing))
        for index in range(len(chain) - 1):
            here, there = chain[index][0], chain[index + 1][0]
            if chain_index == 3 and index == 10:
                nets.append((f"{here}_qn", [f"( {here} QN )", "( u_scan/u_buf A )"], None))
                nets.append(("u_scan/buf_out", ["( u_scan/u_buf Y )", f"( {there} SI )"], None))
                continue
            nets.append((f"{here}_qn", [f"( {here} QN )", f"( {there} SI )"], None))
        nets.append((port_out, [f"( {chain[-1][0]} QN )", f"( PIN {port_out} )"], None))
    used = {"core_clk", "fab_clk", "scan_en"} | {f"scan_in[{i}]" for i in range(24)} | {f"scan_out[{i}]" for i in range(24)}
    for name, _, _, _, _ in pins:
        if name not in used:
            nets.append((name, [f"( PIN {name} )"], None))
    lines.append(f"NETS {len(nets)} ;")
    for name, connections, routing in nets:
        text = f"    - {name} " + " ".join(connections) + " + USE " + ("CLOCK" if "clk" in name else "SIGNAL")
        if routing:
            text += "\n      " + routing
        lines.append(text + " ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(sys.argv[1], "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {sys.argv[1]}: {len(flops)} flops in {len(chains)} chains, {len(placed)} macros, {len(pins)} pins, "
          f"{len(spares)} spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
