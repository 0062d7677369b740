# Sign-off limits of the tagged-send match engine, level tme (one flat level).
# Every figure below is the specification's: requirements "Targets", "Clocks and modes",
# "Outline and layers" and the throughput paragraph of "Function".
# What follows the implementation (design, files, modes and their SDC, macros and their
# models, crossings, power sources, coverage exclusions) belongs in signoff/tme.toml.

kind = "block"
kit = "asap7"

# Planned size about 50,000 placed instances; this is a ceiling at twice that estimate,
# since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 2.0              # static IR drop within 2% per rail

[routing]
top_layer = "M7"               # signals route on M1 to M7
top_supply_layer = "M7"        # M8 and M9 carry the top's power grid, not the block's

[power]
# IR analysis assumes 2 mW per 256x128 macro and 1 mW per other macro.
macro_mw = { fakeram_256x128 = 2.0, fakeregfile_128x64 = 1.0 }

[timing]
max_delay_ns = 1.111           # longest bound on a crossing or an asynchronous input: one core period

# Clocks. Each entry names its mode: the first entry that matches binds.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5                # 400 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.075]

# Port budgets in functional mode, counted from the mean clock arrival at the registers.
# Each interface's figure binds its data and its return signal alike.
[[timing.port]]
name = "hdr_*"                 # header descriptors in (west)
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pl_*"                  # payload in (west)
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "post_*"                # posted-receive descriptors in (north)
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dma_*"                 # payload out to host DMA (east)
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsp_*"                 # responses out to the transmit scheduler (east)
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"                 # AHB-Lite on fab_clk: 1.1 ns of its 2.5 ns period (south)
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan shift: every port 3.0 ns of the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Drivers and loads of every other port (clocks, resets, scan) in every mode.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: one header and one 256-bit beat per cycle between posted-receive inserts,
# 230 Gb/s at 900 MHz. Printed by the bench as FIGURE payload_gbps and FIGURE headers_per_cycle
# over a steady window with no insert.
[[goal]]
figure = "bench_payload_gbps"
min = 230.0

[[goal]]
figure = "bench_headers_per_cycle"
min = 0.998

# Header accept to the drop-or-forward decision: at most 8 cycles without contention,
# printed by every run as FIGURE decision_cycles; the largest over the runs binds.
[[goal]]
figure = "bench_max_decision_cycles"
max = 8

# Outline: 52% starting utilization of the scan-mapped netlist of the 2.1 RTL at three posted ways
# (12,136 um2 of cells and 91.0 um2 of planned spares) gives a core of 233.064 x 138.24 um and a die of
# 236.52 x 142.56 um (33,718.3 um2, 1.66:1). The bound leaves room for one more placement row
# (0.27 um x 236.52 um).
[[goal]]
figure = "die_area_um2"
max = 33790
