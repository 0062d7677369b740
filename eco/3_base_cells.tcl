source flow/settings.tcl

read_db $::env(ECO_BASE_ODB)
set out [open $::env(ECO_BASE_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out

# The logical netlist, so that the cones read only signals that the layout itself carries
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $::env(ECO_BASE_NETLIST)
