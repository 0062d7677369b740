read_db $::env(ECO_BASE_ODB)
set out [open $::env(ECO_BASE_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
