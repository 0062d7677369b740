source flow/settings.tcl

set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/10_eco.odb

# Taps and fillers have no logic and no timing view, so the logical netlist leaves them out. The physical one
# keeps them with their supply pins, which is all that joins them.
set physical_cells [concat [list $tap_master] $filler_cells]
write_verilog -remove_cells $physical_cells $views_dir/$top.v
write_verilog -include_pwr_gnd $views_dir/${top}_physical.v
write_def $views_dir/$top.def
