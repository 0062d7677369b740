proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {text} {
    puts "FAIL $text"
    puts "FAIL check_clock_skew"
    exit 1
}

# INPUTS
# One mode and one corner a run, since pin arrivals are kept over every corner of a session
set def_file [env_or CHECK_DEF ""]
if {$def_file eq "" || ![file exists $def_file]} { fail "CHECK_DEF '$def_file' does not exist" }
set mode [env_or CHECK_MODE func]
set sdc_file [env_or CHECK_SDC constraints/tme_$mode.sdc]
if {![file exists $sdc_file]} { fail "SDC $sdc_file of mode $mode does not exist" }
set corner [env_or CHECK_CORNER slow]
if {$corner ni {slow fast}} { fail "CHECK_CORNER is $corner, not slow or fast" }
set record_file [env_or CHECK_RECORD ""]

set settings flow/settings.tcl
if {[file exists $settings]} { source $settings }
set lefs [env_or CHECK_LEFS ""]
if {$lefs eq "" && [info exists tech_lef]} { set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs] }
set libs(slow) [env_or CHECK_LIBS_SLOW ""]
if {$libs(slow) eq "" && [info exists slow_libs]} { set libs(slow) [concat $slow_libs $macro_libs] }
set libs(fast) [env_or CHECK_LIBS_FAST ""]
if {$libs(fast) eq ""} {
    # the macros have one timing view, used at both corners
    foreach lib $libs(slow) { lappend libs(fast) [string map {_SS_ _FF_} $lib] }
}
if {$lefs eq "" || $libs(slow) eq ""} { fail "no LEF or Liberty files (set CHECK_LEFS and CHECK_LIBS_SLOW)" }

define_corners $corner
foreach lib $libs($corner) {
    if {![file exists $lib]} { fail "Liberty file $lib does not exist" }
    read_liberty -corner $corner $lib
}
set first 1
foreach lef $lefs {
    if {$first} { read_lef -tech $lef } else { read_lef -library $lef }
    set first 0
}
read_def $def_file
read_sdc $sdc_file

# PARASITICS
# Sign-off's SPEF of the corner when given; else the router's extraction of the routed wires, or the placement
set spef [env_or CHECK_SPEF_[string toupper $corner] ""]
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    if {![file exists $spef]} { fail "SPEF $spef does not exist" }
    read_spef -corner $corner $spef
    set parasitics "sign-off SPEF $spef"
} elseif {$routed} {
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set parasitics "laypnr extraction of the routed DEF (kit rules rcx_patterns.rules)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "NOTE parasitics at $corner: $parasitics"
set_propagated_clock [all_clocks]

# RECORD
set record_lines {}
proc record {args} { lappend ::record_lines [join $args " "] }
set digest [lindex [exec sha256sum $def_file] 0]
record layout [string range $digest 0 11] $def_file
record mode $mode $sdc_file
record corner $corner
record parasitics $parasitics

# REPORTS
# Reports go through a file: one of the two tools does not capture them in a variable
close [file tempfile report_file check_clock_skew.txt]
proc report_text {args} {
    {*}$args > $::report_file
    set handle [open $::report_file]
    set text [read $handle]
    close $handle
    return $text
}

# report_clock_skew -clocks fails in this tool version, so every clock is reported and split by name. Every
# line must be one that the parser knows, so that a changed report fails rather than reads as no figure.
proc clock_blocks {text known} {
    set blocks {}
    set name ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            set name $clock
            dict lappend blocks $name ""
            continue
        }
        set understood [expr {[string trim $line] eq "" || [regexp {^-+$} [string trim $line]]
                              || [regexp {^\[INFO LPN-0015\]} $line]}]
        foreach pattern $known {
            if {[regexp $pattern $line]} { set understood 1 }
        }
        if {!$understood || ($name eq "" && [string trim $line] ne "")} {
            fail "line not understood in the clock report: '$line'"
        }
        if {$name ne ""} { dict lappend blocks $name $line }
    }
    return $blocks
}

set number {-?[0-9]+\.[0-9]+}
set skew_lines [list "^\\s*$number (source|target) latency \\S+ \[\\^v\]$" "^\\s*$number clock uncertainty$" \
                    "^\\s*$number CRPR$" "^\\s*$number (setup|hold) skew$" {^No launch/capture paths found\.$}]
set latency_lines [list {^(rise|fall) -> (rise|fall)$} {^\s+min\s+max$} "^\\s*$number\\s+$number source latency$" \
                       "^\\s*$number\\s+network latency \\S+$" "^\\s+$number network latency \\S+$" \
                       "^\\s*$number\\s+$number latency$" "^\\s+$number skew$"]

# A clock whose port drives more than a few pins has no tree yet
set failed 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
        set fanout [llength [[$port getNet] getITerms]]
        puts "FIGURE clock_root_fanout_[get_name $clock] $fanout"
        if {$fanout > 8} {
            puts "FAIL [get_name $clock]: its port drives $fanout pins, so there is no clock tree"
            set failed 1
        }
    }
}
set max_skew [env_or CHECK_MAX_SKEW_PS ""]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks eq ""} { fail "no clocks in $sdc_file" }

# SKEW OF TIMING PATHS
foreach check {setup hold} {
    set blocks [clock_blocks [report_text report_clock_skew -$check -scenes $corner] $skew_lines]
    foreach clock $clocks {
        set skew ""
        if {[dict exists $blocks $clock]} {
            foreach line [dict get $blocks $clock] {
                regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> skew
            }
        }
        if {$skew eq ""} {
            puts "FAIL no $check skew for $clock at $corner"
            set failed 1
            continue
        }
        puts "FIGURE clock_skew_${check}_${clock}_${mode}_${corner}_ps $skew"
        record skew $clock $check $skew
        if {$max_skew ne "" && abs($skew) > $max_skew} {
            puts "FAIL $check skew of $clock at $corner is $skew ps, above $max_skew ps"
            set failed 1
        }
    }
}

# INSERTION AT REGISTERS
set blocks [clock_blocks [report_text report_clock_latency -scenes $corner] $latency_lines]
foreach clock $clocks {
    set latency ""
    if {[dict exists $blocks $clock]} {
        foreach line [dict get $blocks $clock] {
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> low high] && $latency eq ""} {
                set latency [list $low $high]
            }
        }
    }
    if {$latency eq ""} {
        puts "FAIL no insertion delay for $clock at $corner"
        set failed 1
        continue
    }
    lassign $latency low high
    puts "FIGURE clock_insertion_min_${clock}_${mode}_${corner}_ps $low"
    puts "FIGURE clock_insertion_max_${clock}_${mode}_${corner}_ps $high"
    record latency $clock $low $high
    if {$high <= 0} {
        puts "FAIL $clock has no clock tree at $corner (insertion delay $high ps)"
        set failed 1
    }
}

# SINK GROUPS
# Registers, clock gates and macros apart, since the gates stand a level above the registers and skew the
# clock's own range. The slow corner takes the late arrival and the fast one the early arrival, derates included.
set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
set sinks {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {![[$inst getMaster] isBlock]} { lappend sinks register $inst $pin }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend sinks gate [sta::sta_to_db_inst $cell] [get_pins -of_objects $cell -filter "name == CLK"]
}
# all_registers gives one clock pin a macro; the register files have a read and a write clock
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend sinks macro $inst [sta::db_to_sta_pin $iterm] }
    }
}

set sink_clock [dict create]
set arrivals [dict create]
foreach {group inst pin} $sinks {
    set found [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {![llength $found]} {
        puts "FAIL clock pin [get_full_name $pin] has no clock in mode $mode"
        set failed 1
        continue
    }
    set clock [lindex $found 0]
    dict set sink_clock $inst [list $clock $group]
    set value [get_property $pin $property]
    if {$value eq "" || $value in {INF -INF}} {
        puts "FAIL clock pin [get_full_name $pin] has no arrival at $corner"
        set failed 1
        continue
    }
    dict lappend arrivals $clock,$group $value
}
foreach group {register gate macro} {
    if {![llength [lsearch -all -glob [dict keys $arrivals] *,$group]]} { fail "no $group clock pin in $def_file" }
}
foreach clock $clocks {
    foreach group {register gate macro} {
        if {![dict exists $arrivals $clock,$group]} continue
        set values [lsort -real [dict get $arrivals $clock,$group]]
        set low [lindex $values 0]
        set high [lindex $values end]
        puts [format "FIGURE clock_arrival_%s_%s_%s_%s_ps %.1f %.1f (%d pins)" $group $clock $mode $corner $low $high \
            [llength $values]]
        record sinks $clock $group [llength $values] [format %.1f $low] [format %.1f $high]
    }
}

# HOLD BUFFERS
# Chains of the hold repair's buffers (hold1, hold2, ...) that end at an input of a register, gate or macro,
# by the clock of that sink and the kind of its pin
proc pin_kind {group pin} {
    switch -- $group,$pin {
        register,SI { return scan_input }
        register,SE { return scan_enable }
        gate,SE { return test_enable }
        gate,ENA { return enable }
    }
    if {$group eq "register"} { return data }
    return input
}

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return $other }
    }
    return NULL
}

set hold_pattern {^hold[0-9]+$}
set hold_total 0
foreach inst [$block getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} { incr hold_total }
}
set counted [dict create]
set hold [dict create]
dict for {inst sink} $sink_clock {
    lassign $sink clock group
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set buffers 0
        set driver [driver_of $iterm]
        while {$driver ne "NULL" && [regexp $hold_pattern [[$driver getInst] getName]]} {
            set buffer [$driver getInst]
            if {[dict exists $counted [$buffer getName]]} break
            dict set counted [$buffer getName] 1
            incr buffers
            set next NULL
            foreach input [$buffer getITerms] {
                if {[$input isInputSignal]} { set next $input }
            }
            if {$next eq "NULL"} break
            set driver [driver_of $next]
        }
        if {!$buffers} continue
        set key "$clock $group [pin_kind $group [[$iterm getMTerm] getName]]"
        if {[dict exists $hold $key]} {
            lassign [dict get $hold $key] pins total
        } else {
            lassign {0 0} pins total
        }
        dict set hold $key [list [incr pins] [incr total $buffers]]
    }
}
foreach key [lsort [dict keys $hold]] {
    lassign [dict get $hold $key] pins buffers
    puts "FIGURE hold_buffers $key $buffers on $pins pins"
    record hold $key $pins $buffers
}
set elsewhere [expr {$hold_total - [dict size $counted]}]
puts "FIGURE hold_buffers_total $hold_total, $elsewhere not in a chain that ends at a sink"
record hold_total $hold_total $elsewhere

file delete $report_file
if {$record_file ne ""} {
    set out [open $record_file w]
    puts $out [join $record_lines "\n"]
    close $out
}
if {$failed} {
    puts "FAIL check_clock_skew"
    exit 1
}
puts "PASS check_clock_skew"
exit 0
