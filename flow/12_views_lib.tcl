source flow/settings.tcl
# The SDC as sign-off reads it, without the flow's input hold lead
unset -nocomplain flow_input_hold_lead

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $build_dir/views
set model_dir $views_dir/lib
file mkdir $model_dir

# CORNER
# One corner a session, because with several loaded the fast model took the slow clock-to-output
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
# The macros have a typical view only
foreach lib $macro_libs {
    read_liberty $lib
}
read_verilog $views_dir/$top.v
link_design $top
read_spef $views_dir/${top}_$corner.spef

# CONSTRAINTS
# A copy of the mode's SDC without set_driving_cell, which would count the driving cell into every arc
set channel [open constraints/${top}_$mode.sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
    error "views: constraints/${top}_$mode.sdc has no set_driving_cell line to leave out"
}
set model_sdc $model_dir/${top}_${mode}_[string tolower $corner].sdc
set channel [open $model_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_[string tolower $corner] $model_dir/${top}_${corner}_$mode.lib
