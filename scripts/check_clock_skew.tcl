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
set def_file [env_or CHECK_DEF ""]
if {$def_file eq "" || ![file exists $def_file]} { fail "CHECK_DEF '$def_file' does not exist" }
set sdc_file [env_or CHECK_SDC constraints/tme_func.sdc]
if {![file exists $sdc_file]} { fail "SDC $sdc_file does not exist" }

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

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) {
        if {![file exists $lib]} { fail "Liberty file $lib does not exist" }
        read_liberty -corner $corner $lib
    }
}
set first 1
foreach lef $lefs {
    if {$first} { read_lef -tech $lef } else { read_lef -library $lef }
    set first 0
}
read_def $def_file
read_sdc $sdc_file

# PARASITICS
set estimated 0
foreach corner $corners {
    set spef [env_or CHECK_SPEF_[string toupper $corner] ""]
    if {$spef ne ""} {
        read_spef -corner $corner $spef
    } else {
        set estimated 1
    }
}
if {$estimated} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "NOTE parasitics estimated from placement for the corners without SPEF"
}
set_propagated_clock [all_clocks]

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

# report_clock_skew -clocks fails in this tool version, so every clock is reported and split by name
proc clock_blocks {text} {
    set blocks {}
    set name ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            set name $clock
            dict lappend blocks $name ""
            continue
        }
        if {$name ne ""} { dict lappend blocks $name $line }
    }
    return $blocks
}

# A clock whose port drives more than a few pins has no tree yet
set failed 0
set block [ord::get_db_block]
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
foreach corner $corners {
    foreach check {setup hold} {
        set text [report_text report_clock_skew -$check -scenes $corner]
        set blocks [clock_blocks $text]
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
            puts "FIGURE clock_skew_${check}_${clock}_${corner}_ps $skew"
            if {$max_skew ne "" && abs($skew) > $max_skew} {
                puts "FAIL $check skew of $clock at $corner is $skew ps, above $max_skew ps"
                set failed 1
            }
        }
    }
    set text [report_text report_clock_latency -scenes $corner]
    set blocks [clock_blocks $text]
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
        puts "FIGURE clock_insertion_min_${clock}_${corner}_ps $low"
        puts "FIGURE clock_insertion_max_${clock}_${corner}_ps $high"
        if {$high <= 0} {
            puts "FAIL $clock has no clock tree at $corner (insertion delay $high ps)"
            set failed 1
        }
    }
}

# INSERTION BY SINK KIND
# Latest arrival at the slow corner and earliest at the fast one, at the clock pins of registers, clock gates and
# macros apart, since the gates stand a level above the registers and skew the clock's own range
foreach clock $clocks {
    set arrivals [dict create]
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set pin [get_pins -of_objects $cell -filter "name == CLK"]
        if {[lsearch -exact [lmap found [get_property $pin clocks] { get_name $found }] $clock] >= 0} {
            lappend pins $pin
        }
    }
    foreach pin $pins {
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $master]} {
            set kind gate
        } elseif {[string match fake* $master]} {
            set kind macro
        } else {
            set kind register
        }
        foreach {bound property} {slow_max arrival_max_rise fast_min arrival_min_rise} {
            set value [get_property $pin $property]
            if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
            dict lappend arrivals $kind,$bound $value
        }
    }
    foreach kind {register gate macro} {
        foreach bound {slow_max fast_min} {
            if {![dict exists $arrivals $kind,$bound]} continue
            set values [lsort -real [dict get $arrivals $kind,$bound]]
            puts [format "FIGURE clock_arrival_%s_%s_%s_ps %.1f %.1f (%d pins)" $kind $clock $bound \
                [lindex $values 0] [lindex $values end] [llength $values]]
        }
    }
}

file delete $report_file
if {$failed} {
    puts "FAIL check_clock_skew"
    exit 1
}
puts "PASS check_clock_skew"
exit 0
