# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set site asap7sc7p5t
set flavours {R L}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour $flavours { string cat $lef_dir/asap7sc7p5t_28_ $flavour _1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/ $master .lef }]
set slow_libs {}
foreach flavour $flavours {
    lappend slow_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}VT_SS_nldm_*.lib*]]
}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/ $master .lib }]
set tap_master TAPCELL_ASAP7_75t_R
set buffer_master BUFx4_ASAP7_75t_R
set tie_low {TIELOx1_ASAP7_75t_R L}

# Cells that repair may not add: flops without a scan twin, clock gates (synthesis places them), the slow full adder
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICG* FAx1_* *x1p*_ASAP7* *xp*_ASAP7*}
# The delay cells are freed from the xp bar for hold repair: one stands for two to three buffers
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# DESIGN
set top tme
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tme"}]
set report_dir $build_dir/reports
set func_sdc constraints/tme_func.sdc

# FLOORPLAN
# The outline is fixed with the 2.1 RTL: 52% of its scan-mapped cells with the 91.0 um2 of planned spares, at the
# core height of 1.0. The floorplan reports the utilization that a netlist gives in it.
set core_width 233.064
set core_height 138.24
set utilization 0.52
# Core inset. In y, 2.16 um is the least step on both the row (0.27) and the M4 track (0.048) grids; in x,
# 1.728 um is the least on the site (0.054) and the vertical tracks of M1 to M7 (0.036, 0.048, 0.064)
set core_margin_x 1.728
set core_margin_y 2.16
# Macro grid, from the core's origin
set grid_step 2.16
# Channel between two facing macros of one pair, and the gap between the pairs of the north row
set ram_channel 12.96
set ram_pair_gap 0.0
set regfile_channel 8.64
# A register file is not a whole number of sites wide, so the pairs stand two sites apart rather than 10 nm
set regfile_pair_gap 0.108
# Least logic strip between the north row and the east column
set column_gap 8.64
set macro_halo 1.08

# ROUTING
set signal_layers M2-M7
# Clock trunks, from the root to the clock gates, on M6 and M7 only
set clock_layers M6-M7
# Every third M7 track stays empty for the chip's spine
set reserved_layer M7
set reserved_period 3
set reserved_index 2

# POWER
# The top's M8 straps: VDD at 5.4 + 21.6k, VSS at 16.2 + 21.6k (block origin)
set strap_pitch 21.6
set vdd_strap_offset 5.4
set vss_strap_offset 16.2
set m6_strap_width 0.544
# The top's next VSS strap (145.8 um) lies beyond the die, so the rows above the last one are fed from below
# alone. A VSS strap along the top edge of the core ties the M5 straps there and gets no supply pin.
set edge_strap_inset 0.81
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
# Register-file straps, from the macro's origin: seven pairs end 0.952 um inside both edges. They are nearly twice
# the core straps' width because one VSS strap on M6 crosses each register file, and the drop to its far end
# along these straps set the VSS figure.
set regfile_strap_width 0.216
set regfile_strap_pitch 0.96
set regfile_strap_spacing 0.264
set regfile_strap_offset 1.06
set regfile_strap_count 7
# The core's straps stop at this distance from a register file, a little inside its row halo, so that the
# ground strap nearest each pin edge still runs through the pin channel beside the macros' leaf buffers
set regfile_grid_halo 1.0
# Room between the grid's halo and a channel ground strap's edge: the grid keeps its spacing (0.072) from the halo too
set channel_strap_clearance 0.1
# A core ground strap within this of a channel strap's place stands in for it
set channel_strap_reach 0.5
set landing_length 1.728
# Four landings in each 10.8 um: at one in 10.8 um, those beside the register files carried 7.5 mA each
set landing_pitch 2.7
# Twice as dense over the register-file column, which stands at the east edge where the straps end
set column_landing_pitch 1.35
set landing_cut_pitch 0.08

# PLACEMENT
set place_density 0.62
set padding_pin_count 5
set padding_sites 1

# SPARE CELLS
# One island at each point of a grid over the core, with a tie-low cell for its inputs. The kit has no two-input
# mux, so AO22 stands for it, with an inverter of the island on the select.
set spare_columns 6
set spare_rows 4
set spare_island {INVx2_ASAP7_75t_R 4 BUFx4_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 \
    AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 2 \
    AO22x1_ASAP7_75t_R 2 SDFHx1_ASAP7_75t_R 3}

# SCAN
set core_chains 23
set fab_chains 1
# Ungated flops are chained by squares of this side, about the reach of one leaf buffer
set clock_group_square 10.8

# CLOCK TREE
# LVT buffers: less insertion delay, so less of it under the derates
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# A BUFx4 took 72 ps into a macro's 25 fF clock pin, against about 35 ps for a stage of the tree, so the macros
# were clocked late and hold into their inputs cost several buffers a pin
set macro_clock_buffer BUFx12f_ASAP7_75t_L
# Sign-off allows 60 ps at the typical corner; this is the slow corner's
set clock_sink_slew 75
# Hold slack aimed for on extracted routes: sign-off should keep 10 ps, and its hold read up to 6.6 ps under the
# router's at the same ends (input ports to flops; 4.3 ps at macro inputs, 3.2 ps at scan inputs)
set routed_hold_margin 17
# Before routing, 1.5 ps more: from the global routes' estimate to the extracted routes, hold fell by up to 1.4 ps
# at 95% of the scan inputs
set hold_margin 18.5
# Input ports are repaired against a launch this much earlier (the func SDC reads it): on layout margin_x the
# flow's reference register stood 8.6 ps after sign-off's at the fast corner, and four inputs kept under 10 ps
set flow_input_hold_lead 8
# Slew kept in hand by the repairs after the tree
set slew_margin 10

# FILL
# One set for each threshold flavour, since their implants differ
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
