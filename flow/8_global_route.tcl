source flow/settings.tcl
source flow/common.tcl

load_clocked_stage $build_dir/7_cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_padding
route_clock_trunks

# ROUTE
# Overflow stops the stage; the congestion report then shows where
global_route -congestion_report_file $report_dir/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON THE ROUTES
global_route -start_incremental
with_scan_enable_free repair_design -slew_margin $slew_margin
repair_timing -setup -max_passes 4
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/8_congestion.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF states no antenna rules and no diode, so the check must stay empty
set antennas [check_antennas -report_file $report_dir/8_antennas.txt]
if {$antennas} {
    error "global route: $antennas antenna violations"
}

# CHECKS
check_constraints 0
check_supply

write_db $build_dir/8_global_route.odb
write_stage_report 8_global_route
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/8_paths.txt
report_checks -path_delay min -group_path_count 10 -scenes fast -digits 1 > $report_dir/8_hold.txt
