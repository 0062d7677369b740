source flow/settings.tcl
source flow/common.tcl

load_stage $build_dir/5_scan_stitch.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_padding

# PORT BUFFERS
# A buffer at every port that switches; the scan ports are stitched by now, and scan_en is buffered by case below
buffer_ports

# Later repairs took five input buffers out and left their ports on logic, which sign-off refuses, so the nets
# between the ports and their buffers are kept as they are (scan_en aside, whose tree is built by case below)
set port_nets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_name $port] eq "scan_en"} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net ne ""} { lappend port_nets $net }
}
set_dont_touch $port_nets

# REPAIR
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -max_passes 4

# LEGALISATION
detailed_placement
improve_placement
check_placement -verbose

# CHECKS
check_constraints 0
check_supply

estimate_parasitics -placement
write_db $build_dir/6_place.odb
write_def $build_dir/6_place.def
write_stage_report 6_place
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/6_place_paths.txt

# ROUTABILITY
# A trial global route after the checkpoint, for its congestion figures only
global_route -allow_congestion -verbose -congestion_report_file $report_dir/6_congestion.rpt
