# CLOCKS
# ps and fF, the units of the kit's Liberty
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# MODE
# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# PORT BUDGETS
# Counted from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fab_reference [at_mean_arrival fab_clk]
# The flow sets flow_input_hold_lead to repair hold at the inputs against an earlier launch than sign-off's. With
# both corners loaded it takes the reference register nearest the mean over both, and that register's fast arrival
# can stand several ps after the one that sign-off takes with the fast corner alone. Sign-off leaves it unset.
set input_hold [expr {[info exists ::flow_input_hold_lead] ? -$::flow_input_hold_lead : 0}]

# header (west)
set header_in [get_ports {hdr_valid hdr_data[*]}]
set header_out [get_ports {hdr_ready hdr_dec_valid hdr_dec_drop}]
set_input_delay {*}$core_reference -max 445 $header_in
set_input_delay {*}$core_reference -min $input_hold $header_in
set_output_delay {*}$core_reference -max 445 $header_out
set_output_delay {*}$core_reference -min 0 $header_out

# payload (west)
set payload_in [get_ports {pl_valid pl_data[*] pl_keep[*] pl_last pl_err}]
set payload_out [get_ports pl_ready]
set_input_delay {*}$core_reference -max 500 $payload_in
set_input_delay {*}$core_reference -min $input_hold $payload_in
set_output_delay {*}$core_reference -max 500 $payload_out
set_output_delay {*}$core_reference -min 0 $payload_out

# posted descriptors (north)
set posted_in [get_ports {post_valid post_data[*]}]
set posted_out [get_ports post_ready]
set_input_delay {*}$core_reference -max 555 $posted_in
set_input_delay {*}$core_reference -min $input_hold $posted_in
set_output_delay {*}$core_reference -max 555 $posted_out
set_output_delay {*}$core_reference -min 0 $posted_out

# DMA (east)
set dma_in [get_ports dma_tready]
set dma_out [get_ports {dma_tvalid dma_tdata[*] dma_tkeep[*] dma_tlast dma_tuser[*]}]
set_input_delay {*}$core_reference -max 610 $dma_in
set_input_delay {*}$core_reference -min $input_hold $dma_in
set_output_delay {*}$core_reference -max 610 $dma_out
set_output_delay {*}$core_reference -min 0 $dma_out

# responses (east)
set response_in [get_ports rsp_ready]
set response_out [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$core_reference -max 500 $response_in
set_input_delay {*}$core_reference -min $input_hold $response_in
set_output_delay {*}$core_reference -max 500 $response_out
set_output_delay {*}$core_reference -min 0 $response_out

# AHB-Lite (south, fab_clk)
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_reference -max 1100 $ahb_in
set_input_delay {*}$fab_reference -min $input_hold $ahb_in
set_output_delay {*}$fab_reference -max 1100 $ahb_out
set_output_delay {*}$fab_reference -min 0 $ahb_out

# scan (south): chains 0 to 22 on core_clk, chain 23 on fab_clk
set core_scan_bits {}
for {set bit 0} {$bit < 23} {incr bit} { lappend core_scan_bits $bit }
set scan_core_in [get_ports [lmap bit $core_scan_bits { string cat scan_in \[ $bit \] }]]
set scan_core_out [get_ports [lmap bit $core_scan_bits { string cat scan_out \[ $bit \] }]]
set scan_fab_in [get_ports {scan_in[23]}]
set scan_fab_out [get_ports {scan_out[23]}]
set_input_delay {*}$core_reference -max 555 $scan_core_in
set_input_delay {*}$core_reference -min $input_hold $scan_core_in
set_output_delay {*}$core_reference -max 555 $scan_core_out
set_output_delay {*}$core_reference -min 0 $scan_core_out
set_input_delay {*}$fab_reference -max 1250 $scan_fab_in
set_input_delay {*}$fab_reference -min $input_hold $scan_fab_in
set_output_delay {*}$fab_reference -max 1250 $scan_fab_out
set_output_delay {*}$fab_reference -min 0 $scan_fab_out

# RESETS
set reset_ports [get_ports {core_rst_n fab_rst_n}]
# Asynchronous reset inputs, sampled only by two-flop reset synchronisers: bound to one core period
set_max_delay 1111 -ignore_clock_latency -from $reset_ports
# Same reset inputs: asynchronous, so hold is not checked
set_false_path -hold -from $reset_ports

# CROSSINGS
# First synchroniser stages, by the clock that captures them
set sync_core {}
foreach pin [all_registers -clock core_clk -data_pins] {
    if {[string match {*u_sync_*stage1_q*/D} [get_full_name $pin]]} { lappend sync_core $pin }
}
set sync_fab {}
foreach pin [all_registers -clock fab_clk -data_pins] {
    if {[string match {*u_sync_*stage1_q*/D} [get_full_name $pin]]} { lappend sync_fab $pin }
}

# Core-side synchroniser first stages sample fab_clk signals: bound to one core period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fab_clk] -to $sync_core
# Same core-side first stages: asynchronous capture, so hold is not checked
set_false_path -hold -from [get_clocks fab_clk] -to $sync_core
# Fabric-side synchroniser first stages sample core_clk signals: bound to one core period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_fab
# Same fabric-side first stages: asynchronous capture, so hold is not checked
set_false_path -hold -from [get_clocks core_clk] -to $sync_fab

# HELD DATA
set held_fab [get_cells {u_regs.hold_*}]
set held_core [get_cells {u_regs.snapshot_hold*}]
# Configuration data held on fab_clk is stable while the core samples it: bound to one core period
set_max_delay 1111 -ignore_clock_latency -from $held_fab -to [get_clocks core_clk]
# Same held configuration data: stable from request to acknowledge, so hold is not checked
set_false_path -hold -from $held_fab -to [get_clocks core_clk]

# Counter snapshots held on core_clk are stable while the fabric side samples them: bound to one core period
set_max_delay 1111 -ignore_clock_latency -from $held_core -to [get_clocks fab_clk]
# Same held snapshots: stable from request to acknowledge, so hold is not checked
set_false_path -hold -from $held_core -to [get_clocks fab_clk]
