source flow/settings.tcl

set view $::env(VIEW)
set checkpoint [file rootname $view].odb
read_db $checkpoint

# Tap and fill cells have no logic and no timing view: the netlist leaves them out
set physical_cells [list $tap_master]
if {[info exists filler_cells]} { lappend physical_cells {*}$filler_cells }
switch -- [file extension $view] {
    .v { write_verilog -remove_cells $physical_cells $view }
    .def { write_def $view }
    default { error "view: $view is neither .v nor .def" }
}
puts "view: $view written from $checkpoint"
