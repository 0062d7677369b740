source flow/settings.tcl
# The SDC as sign-off reads it, without the flow's input hold lead
unset -nocomplain flow_input_hold_lead

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set views_dir $build_dir/views
set port_patterns [expr {[info exists ::env(TIMING_PORTS)] ? $::env(TIMING_PORTS) : "*"}]

foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_verilog $views_dir/$top.v
link_design $top
read_spef $views_dir/${top}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Reconvergence credit is turned off. The port budgets count from a register's clock pin, so with it on, each
# launch register gets its own credit for the clock path it shares with that register, and the worst-slack path
# need not be the earliest or latest arrival that the model's arc gives.
if {![info exists ::sta_crpr_enabled]} {
    error "views_timing: the timer has no sta_crpr_enabled switch"
}
set ::sta_crpr_enabled 0

# The top adds its own clock uncertainty, so the port constraints are taken without it
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach pattern $port_patterns {
        if {[string match $pattern $name]} {
            lappend ports $port
            break
        }
    }
}
set figures {}

# INPUTS
# Setup is the period less the latest arrival at the port that still meets the capture edge, and hold is the
# earliest arrival that still holds. Both count from the clock's edge at its port.
proc measure_inputs {port clock} {
    set name [get_full_name $port]
    set period [get_property $clock period]
    foreach edge {rise fall} {
        foreach {kind delay} {setup max hold min} {
            set paths [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 1]
            foreach path $paths {
                if {[get_property $path startpoint_clock] eq "" || [get_name [get_property $path startpoint_clock]] ne [get_name $clock]} continue
                set start [get_property [lindex [get_property $path points] 0] arrival]
                set slack [get_property $path slack]
                set value [expr {$kind eq "setup" ? $period - $start - $slack : $start - $slack}]
                lappend ::figures [format "%s %s %s %s %.3f" $kind $name [get_name $clock] $edge $value]
            }
        }
    }
}

proc clocked_input {port} {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
        if {[get_property $path startpoint_clock] ne ""} { return 1 }
    }
    return 0
}

set unclocked {}
foreach port $ports {
    if {[get_property $port direction] ne "input"} continue
    if {![clocked_input $port]} {
        lappend unclocked $port
        continue
    }
    foreach clock [all_clocks] { measure_inputs $port $clock }
}

# The resets have no input delay, only a set_max_delay that ignores the clock. They are measured against each
# clock in turn with a zero input delay and that bound taken off; their hold stays false.
foreach port $unclocked {
    if {![llength [find_timing_paths -from $port -path_delay max -group_path_count 1]]} continue
    unset_path_exceptions -setup -from $port
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock $port
        measure_inputs $port $clock
        unset_input_delay -clock $clock $port
    }
}

# OUTPUTS
# Clock to output, late and early, from each clock that launches into the port. The model's delay arcs leave
# out the SDC's derates, which the top puts on them as on its own cells, so they are measured without.
unset_timing_derate
foreach port $ports {
    if {[get_property $port direction] ne "output"} continue
    set name [get_full_name $port]
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            foreach {kind delay} {late max early min} {
                foreach path [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -group_path_count 1] {
                    lappend figures [format "%s %s %s %s %.3f" $kind $name [get_name $clock] $edge [get_property $path arrival]]
                }
            }
        }
    }
}

set channel [open $::env(TIMING_OUT) w]
puts $channel "corner $corner"
puts $channel "mode $mode"
puts $channel [join $figures \n]
puts $channel "end [llength $figures]"
close $channel
