source flow/settings.tcl
source flow/common.tcl

load_clocked_stage $build_dir/8_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_padding
route_clock_trunks

# ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/9_route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold at ports and scan inputs moved by some ps from the global routes; these rounds reroute what they change
with_scan_enable_free repair_routed_timing -hold_margin $routed_hold_margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -design_args [list -slew_margin $slew_margin]
set violations [finish_route]
if {$violations} {
    error "detailed route: $violations violations left, listed in $report_dir/9_route_drc.rpt"
}

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
check_supply
set antennas [check_antennas -report_file $report_dir/9_antennas.txt]
if {$antennas} {
    error "detailed route: $antennas antenna violations"
}

# The database and DEF are written before extraction, which drops the router's patches
write_db $build_dir/9_route.odb
write_def $build_dir/9_route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_stage_report 9_route
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/9_paths.txt
report_checks -path_delay min -group_path_count 10 -scenes fast -digits 1 > $report_dir/9_hold.txt
report_worst_slack -min
write_fix_report $report_dir/9_route_violations.txt 0.0 $routed_hold_margin
