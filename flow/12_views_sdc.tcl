source flow/settings.tcl
# The SDC as sign-off reads it, without the flow's input hold lead
unset -nocomplain flow_input_hold_lead
source flow/common.tcl

set mode $::env(VIEW_MODE)
set views_dir $build_dir/views

# Both corners as the flow reads them after the tree, with the one extraction that the kit's rules give
read_corner_views
read_verilog $views_dir/$top.v
link_design $top
read_spef $views_dir/${top}_SS.spef

# Port budgets count from a register's clock arrival on this layout. write_sdc names the register that was
# chosen, so the file stands without the helper that the source SDC reads.
set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $views_dir/${top}_$mode.sdc
