source flow/settings.tcl
source flow/common.tcl

set mode $::env(ECO_TIMING_MODE)
set odb $::env(ECO_TIMING_ODB)

# MODE
# The func SDC as the flow reads it; the shift SDC as scripts/scan_links.tcl reads it
if {$mode eq "func"} {
    load_clocked_stage $odb
} elseif {$mode eq "shift"} {
    read_corner_views
    read_db $odb
    set ::clock_tree_built 1
    read_sdc constraints/tme_shift.sdc
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
    unset_dont_use $hold_delay_cells
} else {
    error "timing: ECO_TIMING_MODE is $mode, not func or shift"
}
# Placed stages have no wires on their new nets, so they are timed on the placement's estimate
if {[info exists ::env(ECO_TIMING_ESTIMATE)] && $::env(ECO_TIMING_ESTIMATE) eq "placement"} {
    estimate_parasitics -placement
} else {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# WORST SLACK BY CORNER
proc worst_slack {delay corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "timing: no $delay path at the $corner corner in $mode mode" }
    return $worst
}

set out [open $::env(ECO_TIMING_SLACK) w]
foreach corner {slow fast} {
    puts $out [format "%s %s setup %.1f hold %.1f" $mode $corner [worst_slack max $corner] [worst_slack min $corner]]
}
close $out
puts [exec cat $::env(ECO_TIMING_SLACK)]

if {[info exists ::env(ECO_TIMING_REPORT)]} {
    write_fix_report $::env(ECO_TIMING_REPORT) 0.0 $routed_hold_margin
    puts [exec tail -1 $::env(ECO_TIMING_REPORT)]
}
