source flow/settings.tcl

read_db $::env(CHECKPOINT)
set faults {}
set pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr pins
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$name ne $want} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on $name"
        }
    }
}
if {[llength $faults]} {
    error "supply: [llength $faults] supply pins off VDD and VSS, such as [join [lrange $faults 0 4] {; }]"
}
puts "supply: all $pins supply pins of $::env(CHECKPOINT) on VDD and VSS"
