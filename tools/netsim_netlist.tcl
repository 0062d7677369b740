source flow/settings.tcl
source flow/common.tcl

read_physical_views
read_def $::env(NETSIM_DEF)

# Tap and fill cells have no logic and no cell model
set physical_cells [concat [list $tap_master] $filler_cells]
write_verilog -remove_cells $physical_cells $::env(NETSIM_NETLIST)
puts "netlist: $::env(NETSIM_NETLIST) written from $::env(NETSIM_DEF)"
