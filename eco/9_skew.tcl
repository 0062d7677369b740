source flow/settings.tcl
source flow/common.tcl

load_clocked_stage $build_dir/9_route.odb
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set margin $::env(ECO_SKEW_MARGIN)
set keep $::env(ECO_SKEW_KEEP)
set most $::env(ECO_SKEW_MAX)

# SETUP ENDS OF THE ROUTED LAYOUT
# Flops whose D misses setup or keeps less than the margin, since the fix stage's own edits and reroute take
# some picoseconds off paths that it does not fix; anything else is left to the fix list
set report $build_dir/reports/9_route_violations.txt
set channel [open $report]
set lines [split [string trim [read $channel]] \n]
close $channel
set late {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {![regexp {^(.+)/D$} $end -> name]} continue
    if {[get_pins -quiet [string map {[ \\[ ] \\]} "$name/CLK"]] eq ""} continue
    lappend late [list $name [get_property $path slack]]
}

# CLOCK DELAY
# Each such flop takes its clock through BUFx2 cells until the miss is made up with the margin, as far as the
# paths from it give up less the keep and at most the most. Every buffer is a line of the fix list, so the fix
# stage builds the same chain. New nets have no wires here, so the fix stage's timing decides in the end.
set fixes {}
set handled {}
set delayed {}
set created [dict create]
set out [open $build_dir/reports/9_skew.txt w]
foreach end $late {
    lassign $end name slack
    set clock [get_pins [string map {[ \\[ ] \\]} "$name/CLK"]]
    set own [lindex [find_timing_paths -path_delay max -from $clock -scenes slow] 0]
    set spare [expr {$own eq "" ? $most : [get_property $own slack] - $keep}]
    set delay [expr {min($margin - $slack, $spare, $most)}]
    if {$delay < 5} {
        # A flop whose own paths have no time to give keeps its clock; if it keeps less than half the margin, the
        # last three cells of its worst path take the strongest drive of their kind
        if {$slack < $margin / 2.0} {
            set worst [lindex [find_timing_paths -path_delay max -to [get_pins [string map {[ \\[ ] \\]} "$name/D"]] \
                                   -scenes slow] 0]
            set drivers {}
            foreach point [lreverse [get_property $worst points]] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell is_sequential] || [get_property $cell is_macro]} break
                lappend drivers $cell
                if {[llength $drivers] == 3} break
            }
            foreach driver $drivers {
                set master [get_property $driver ref_name]
                set kind [regsub {x[0-9p]+f?_} $master {x*_}]
                set strongest ""
                set drive 0
                foreach cell [get_lib_cells -quiet */$kind] {
                    set cell_name [get_property $cell name]
                    if {![regexp {x([0-9]+)f?_} $cell_name -> size] || [string match *xp* $cell_name]} continue
                    if {$size > $drive} {
                        set drive $size
                        set strongest $cell_name
                    }
                }
                if {$strongest ne "" && $strongest ne $master} {
                    lappend fixes "size [get_full_name $driver] $strongest"
                }
            }
            lappend handled $name
        }
        puts $out [format "kept %s setup %.1f spare %.1f" $name $slack $spare]
        continue
    }
    set start [get_property $clock arrival_max_rise]
    set count 0
    while {[get_property $clock arrival_max_rise] < $start + $delay && $count < 12} {
        incr count
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock -buffer_name skew_buffer]
        dict set created [get_full_name $buffer] 1
        lappend fixes "buffer $name/CLK BUFx2_ASAP7_75t_R"
    }
    lappend handled $name
    lappend delayed $name
    puts $out [format "delay %s setup %.1f spare %.1f buffers %d later %.1f" $name $slack $spare $count \
        [expr {[get_property $clock arrival_max_rise] - $start}]]
}

# HOLD OF THE DELAYED FLOPS
# Their short paths may now miss hold at either corner. A short path into D gets a delay cell at its input pin
# with the most setup slack (at least 60 ps), not at D, which the long paths cross too; a scan input has one
# path and is padded at the pin
set target [expr {$routed_hold_margin + 8}]
foreach name $delayed {
    foreach pin_name {D SI} {
        set end [get_pins [string map {[ \\[ ] \\]} "$name/$pin_name"]]
        for {set round 0} {$round < 12} {incr round} {
            set shortest [lindex [find_timing_paths -path_delay min -to $end] 0]
            if {$shortest eq "" || [get_property $shortest slack] >= $target} break
            set load $end
            if {$pin_name eq "D"} {
                set load ""
                set best 60
                foreach point [get_property $shortest points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin direction] ne "input" || $pin eq $end} continue
                    if {[dict exists $created [get_full_name [get_cells -of_objects $pin]]]} continue
                    set spare [get_property $pin slack_max]
                    if {$spare > $best} {
                        set best $spare
                        set load $pin
                    }
                }
                if {$load eq ""} break
            }
            set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $load -buffer_name skew_hold]
            dict set created [get_full_name $buffer] 1
            lappend fixes "buffer [get_full_name $load] HB1xp67_ASAP7_75t_R"
            puts $out [format "hold %s slack %.1f" [get_full_name $load] [get_property $shortest slack]]
        }
    }
}
close $out

# FIX LIST AND THE REPORT LEFT TO IT
# The report loses the setup lines of the delayed flops and the hold lines of their D and SI, whose fixes are
# above; the fix list of scripts/eco_fixes.py takes the rest
set channel [open $build_dir/9_skew_fixes.txt w]
foreach fix $fixes { puts $channel $fix }
close $channel
set kept {}
set counts [dict create setup 0 hold 0 slew 0 cap 0]
foreach line [lrange $lines 1 end-1] {
    lassign $line kind pin
    if {[regexp {^(.+)/(D|SI)$} $pin -> name] && $name in $delayed && ($kind eq "hold" || [string match */D $pin])} {
        continue
    }
    if {$kind eq "setup" && [regexp {^(.+)/D$} $pin -> name] && $name in $handled} continue
    lappend kept $line
    dict incr counts $kind
}
set channel [open $build_dir/reports/9_skew_violations.txt w]
puts $channel [lindex $lines 0]
foreach line $kept { puts $channel $line }
puts $channel "end setup [dict get $counts setup] hold [dict get $counts hold] slew [dict get $counts slew] cap [dict get $counts cap]"
close $channel
puts "skew: [llength $delayed] flops clocked later, [llength $fixes] fix lines"
