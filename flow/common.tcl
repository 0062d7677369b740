# LOADING
proc read_views {} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

proc read_physical_views {} {
    read_lef -tech $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef -library $lef
    }
}

proc load_stage {odb} {
    read_views
    read_db $odb
    read_constraints
}

# From the clock tree on: slow and fast corners, since hold is signed off at both. The macros have one view.
proc read_corner_views {} {
    define_corners slow fast
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [lmap lib $::slow_libs { string map {_SS_ _FF_} $lib }] $::macro_libs] {
        read_liberty -corner fast $lib
    }
}

# Propagated clocks, and port budgets from the registers' mean clock arrival
proc read_clocked_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

proc load_clocked_stage {odb} {
    read_corner_views
    read_db $odb
    read_clocked_constraints
}

# A constraint that matches nothing stops the stage
proc read_constraints {} {
    with_output_to_variable messages { read_sdc $::func_sdc }
    puts -nonewline $messages
    # STA-1122 is the kit's: its fast RVT view lacks some arcs of the slow one, reported once the SDC links them
    regsub -all -line {^.*STA-1122.*$} $messages {} messages
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
        error "constraints: $::func_sdc does not read cleanly: $line"
    }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
    unset_dont_use $::hold_delay_cells
}

# CHECKS
# Every endpoint is constrained, every register clocked, no loop; before stitching, open scan inputs aside
proc check_constraints {open_scan_inputs} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    set faults {}
    set heading ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} continue
        set name [string trim $line]
        if {$name eq "" || $heading eq ""} continue
        if {[string match "*unconstrained endpoints*" $heading]} {
            # An input bit that nothing reads ends no path; behind the tree check_setup lists it as an end
            if {[string first / $name] < 0} {
                set port [[ord::get_db_block] findBTerm $name]
                if {$port ne "NULL" && [$port getIoType] eq "INPUT"
                    && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} continue
                lappend faults "$heading: $name"
                continue
            }
            set pin [get_pins [string map {[ \\[ ] \\]} $name]]
            if {$open_scan_inputs && [string match */SI $name] && [$pin net] eq "NULL"} continue
            # check_setup also lists ends that only a set_max_delay from an asynchronous input bounds
            if {[llength [find_timing_paths -to $pin -path_delay max]]} continue
        }
        lappend faults "$heading: $name"
    }
    if {[llength $faults]} {
        error "constraints: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
    }
    puts "constraints: every endpoint constrained, every register clocked"
}

# Every supply pin of every cell and macro reaches the grid
proc check_supply {args} {
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}

# SCAN ENABLE
# Under the mode's case analysis scan_en is a constant, so the timer gives its net no slew and repairs pass it
# by; sign-off holds its pins to the slew limit all the same. The command runs with scan_en free.
proc with_scan_enable_free {args} {
    unset_case_analysis [get_ports scan_en]
    set result [uplevel 1 $args]
    set_case_analysis 0 [get_ports scan_en]
    return $result
}

# CLOCK TRUNKS
# Nets from a clock port through buffers and inverters that lead to a clock gate's clock pin
proc is_repeater {master} {
    regexp {^(BUF|INV|CKINV|HB)[^_]*_ASAP7} [$master getName]
}

proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set order {}
    set children [dict create]
    set gated [dict create]
    set stack {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} { lappend stack [$port getNet] }
        }
    }
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $children $net]} continue
        dict set children $net {}
        lappend order $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set gated $net 1
                continue
            }
            if {![is_repeater $master]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    dict lappend children $net [$output getNet]
                    lappend stack [$output getNet]
                }
            }
        }
    }
    set trunk [dict create]
    foreach net [lreverse $order] {
        if {[dict exists $gated $net]} {
            dict set trunk $net 1
            continue
        }
        foreach child [dict get $children $net] {
            if {[dict exists $trunk $child]} { dict set trunk $net 1 }
        }
    }
    dict keys $trunk
}

# Trunks keep to the clock layers; ways into pins may leave them
proc route_clock_trunks {} {
    set nets [clock_trunk_nets]
    set_net_routing -layers $::clock_layers [lmap net $nets { get_nets [string map {[ \\[ ] \\]} [$net getName]] }]
    puts "clock trunks: [llength $nets] nets on $::clock_layers"
    return $nets
}

# SCAN CELLS
# The kit's scan twin of a flop: same drive, same edge, QN only
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
        return SDFHx${drive}_$suffix
    }
    if {[regexp {^DFFLQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
        return SDFLx${drive}_$suffix
    }
    return ""
}

proc is_scan_flop {master_name} {
    return [regexp {^SDF[HL]x[0-9]+_ASAP7} $master_name]
}

# SPARE CELLS
# Kind of a spare from its master (NAND2x1_ASAP7_75t_R: nand2), and the area of every island with its tie cell
proc spare_kind {master_name} {
    if {![regexp {^([A-Z0-9]+?)x[0-9]} $master_name -> family]} {
        error "spares: no kind for master $master_name"
    }
    string tolower $family
}

proc spare_plan_area {} {
    set area [micron_area [[ord::get_db] findMaster [lindex $::tie_low 0]]]
    foreach {master_name count} $::spare_island {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        set area [expr {$area + $count * [micron_area $master]}]
    }
    expr {$area * $::spare_columns * $::spare_rows}
}

# PADDING
# One site each side of every standard cell with five or more signal pins, from the LEF as read
proc padded_master {master} {
    if {![$master isCore]} { return 0 }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    expr {$signal_pins >= $::padding_pin_count}
}

proc apply_padding {} {
    set padded {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[padded_master $master]} { lappend padded [$master getName] }
        }
    }
    set_placement_padding -masters $padded -left $::padding_sites -right $::padding_sites
    return $padded
}

# NAMES
# The unit of an instance is the chain of u_ levels that begins its flattened name (library wrappers aside)
proc unit_of {name} {
    set unit {}
    foreach level [lrange [split [string trimleft $name \\] .] 0 end-1] {
        if {![string match u_* $level] || [string match u_sync_* $level] || [string match u_icg_* $level]} break
        lappend unit $level
    }
    if {![llength $unit]} { return tme }
    join $unit .
}

proc pin_unit {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return port }
    return [unit_of [lindex [split $name /] 0]]
}

# REPORTS
proc micron_area {master} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc placement_figures {} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set macro_area 0.0
    set cell_area 0.0
    set scan_area 0.0
    set padded_area 0.0
    set cells 0
    set taps 0
    set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [micron_area $master]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} {
            incr taps
            continue
        }
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
        set area [micron_area $master]
        set scan_area [expr {$scan_area + $area}]
        set pad [expr {[padded_master $master] ? 2 * $::padding_sites : 0}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set padded_area [expr {$padded_area + $area + $pad * $site_width * $height}]
    }
    set free [expr {$core_area - $macro_area}]
    dict create cells $cells taps $taps core_area $core_area macro_area $macro_area cell_area $cell_area \
        scan_area $scan_area utilization [expr {$scan_area / $free}] padded_density [expr {$padded_area / $free}]
}

proc clock_figures {clock} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq ""} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    list $worst $total $failing
}

proc write_stage_report {stage} {
    file mkdir $::report_dir
    set out [open $::report_dir/$stage.txt w]
    set figures [placement_figures]
    puts $out "stage $stage"
    puts $out [format "instances %d (standard cells, without taps and fill), taps %d" [dict get $figures cells] [dict get $figures taps]]
    puts $out [format "core area %.1f um2, macro area %.1f um2, cell area %.1f um2, scan-mapped %.1f um2" \
        [dict get $figures core_area] [dict get $figures macro_area] [dict get $figures cell_area] [dict get $figures scan_area]]
    puts $out [format "utilization %.3f (scan-mapped cells over core less macros), placed density with padding %.3f" \
        [dict get $figures utilization] [dict get $figures padded_density]]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        lassign [clock_figures $clock] worst total failing
        if {$worst eq ""} {
            puts $out "$clock setup: no path"
        } else {
            puts $out [format "%s setup WNS %.1f ps TNS %.1f ps failing endpoints %d" $clock $worst $total $failing]
        }
    }
    puts $out "\nfailing setup endpoints by unit (count, worst slack ps, start unit -> end unit)"
    set pairs [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set key "[pin_unit [get_property $path startpoint]] -> [pin_unit [get_property $path endpoint]]"
        set slack [get_property $path slack]
        if {[dict exists $pairs $key]} {
            lassign [dict get $pairs $key] count worst
            dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set pairs $key [list 1 $slack]
        }
    }
    set rows {}
    dict for {key figures} $pairs { lappend rows [list {*}$figures $key] }
    foreach row [lsort -real -index 1 $rows] {
        puts $out [format "%6d %8.1f  %s" {*}$row]
    }
    puts $out "\nworst setup paths (slack ps, start unit, end unit, start, end)"
    foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        puts $out [format "%8.1f  %-10s %-10s %s -> %s" [get_property $path slack] [pin_unit $start] [pin_unit $end] \
            [get_full_name $start] [get_full_name $end]]
    }
    close $out
    puts [exec cat $::report_dir/$stage.txt]
}

# FIX REPORT
# Setup and hold endpoints below their margins, slew and load over their limits, one line each, with the driver
# of the net; the ECO stage's fix list is written from it, so the report ends with its counts.
proc net_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] { return $driver }
    return ""
}

proc driver_fields {pin} {
    set driver [net_driver $pin]
    if {$driver eq ""} { return "- -" }
    set cell [get_cells -of_objects $driver]
    return "[get_full_name $cell] [get_property $cell ref_name]"
}

proc write_fix_report {file setup_margin hold_margin} {
    set out [open $file w]
    puts $out "margins setup $setup_margin hold $hold_margin"
    set counts [dict create setup 0 hold 0 slew 0 cap 0]
    foreach {kind delay margin} [list setup max $setup_margin hold min $hold_margin] {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max $margin -sort_by_slack] {
            set end [get_property $path endpoint]
            puts $out [format "%s %s %.1f %s" $kind [get_full_name $end] [get_property $path slack] [driver_fields $end]]
            dict incr counts $kind
        }
    }

    # The timer's limit table is read line by line; a line of another form stops the report
    with_output_to_variable text {
        with_scan_enable_free report_check_types -max_slew -max_capacitance -violators -digits 2
    }
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^\s*$|^-+$|^\s*Pin\s+Limit\s} $line]} continue
        if {$line eq "max slew"} { set kind slew; continue }
        if {$line eq "max capacitance"} { set kind cap; continue }
        if {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit value]} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {$pin eq ""} { set pin [get_ports [string map {[ \\[ ] \\]} $name]] }
            puts $out "$kind $name $value $limit [driver_fields $pin]"
            dict incr counts $kind
            continue
        }
        close $out
        error "fix report: unread line in the limit report: $line"
    }
    puts $out "end setup [dict get $counts setup] hold [dict get $counts hold] slew [dict get $counts slew] cap [dict get $counts cap]"
    close $out
}
