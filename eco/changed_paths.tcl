source flow/settings.tcl
# The SDC as sign-off reads it, without the flow's input hold lead
unset -nocomplain flow_input_hold_lead

set corner $::env(PATHS_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set spef $::env(PATHS_SPEF)
if {![file exists $spef]} { error "changed paths: sign-off's parasitics $spef are missing, so the paths can't be timed" }

# ONE CORNER
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${kit_corner}_] $lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Sign-off's 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ENDPOINTS OF THE CHANGED CONES
set endpoints {}
set channel [open $::env(PATHS_CONES)]
set section ""
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S.*) \d+$} $line -> section]} continue
    if {$section eq "endpoints moved" && [regexp {^\s+(\S+)$} $line -> pin]} { lappend endpoints $pin }
    # A new flop's D is an endpoint of the changed cones too
    if {$section eq "cells added" && [regexp {^\s+(\S+) SDF} $line -> flop]} {
        lappend endpoints [string map {\\[ [ \\] ]} $flop]/D
    }
}
close $channel
if {![llength $endpoints]} { error "changed paths: $::env(PATHS_CONES) lists no endpoint" }

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set out [open $::env(PATHS_OUT) w]
set worst ""
foreach endpoint $endpoints {
    set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
    if {$pin eq ""} { error "changed paths: no pin $endpoint" }
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { error "changed paths: no $check path to $endpoint" }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    puts $out [format "%s %s %s %.1f from %s" $kit_corner $check $endpoint $slack $start]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
close $out
puts [exec cat $::env(PATHS_OUT)]
if {$worst < 0} { error "changed paths: worst $check slack $worst ps at $kit_corner" }
