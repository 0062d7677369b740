source flow/settings.tcl
source flow/common.tcl

load_stage $build_dir/3_scan_swap.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# PLACEMENT
apply_padding
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -max_passes 4

check_constraints 1
write_db $build_dir/4_global_place.odb
write_stage_report 4_global_place
