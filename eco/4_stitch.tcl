source flow/settings.tcl
source flow/common.tcl

load_clocked_stage $build_dir/4_place.odb
apply_padding
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_STITCH_REACH) * $dbu)}]
file mkdir $report_dir

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# NEW FLOPS
# The cones stage leaves SI, SE and CLK of a new scan flop open; nothing else may be
set new_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] ne "NULL"} continue
    foreach pin {SE CLK} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            error "stitch: new flop [$inst getName] has $pin connected already"
        }
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { error "stitch: new flop [$inst getName] is not placed" }
    lappend new_flops $inst
}
if {![llength $new_flops]} { error "stitch: $build_dir/4_place.odb holds no scan flop with an open SI" }

# CHAINS
# The pin that a net reaches through repeaters: a scan flop's SI or a scan_out port, as the chain report
# traces it
proc next_stops {net} {
    set stops {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach port [$current getBTerms] {
            if {[string match scan_out* [$port getName]]} { lappend stops [list port $port $current] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[is_scan_flop [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend stops [list pin $iterm $current] }
                continue
            }
            if {![is_repeater $master]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
    return $stops
}

set chain_count [expr {$core_chains + $fab_chains}]
set chains [dict create]
set after [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set flops {}
    while {1} {
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            error "stitch: chain $index reaches [llength $stops] scan inputs after [llength $flops] flops"
        }
        lassign [lindex $stops 0] kind object
        set from [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
        dict set after $from [lindex $stops 0]
        if {$kind eq "port"} break
        set flop [$object getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    dict set chains $index $flops
}

# LEAF CLOCKS
# A new flop has no enable, so its neighbour's clock net must come from core_clk through buffers alone,
# and must not be a trunk net
set trunks [dict create]
foreach net [clock_trunk_nets] { dict set trunks [$net getName] 1 }
proc ungated_leaf {net} {
    if {$net eq "NULL" || [dict exists $::trunks [$net getName]]} { return 0 }
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_repeater [$driver getMaster]]} { return 0 }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "" || $net eq "NULL"} { return 0 }
    }
    return 0
}

# With ECO_CLOCK_NEAREST a new flop takes the leaf clock net of the nearest kept flop on an ungated leaf, not
# that of its scan neighbour, which may stand far off when only distant chains have room: a leaf net stretched
# 150 um broke the clock slew limit
proc nearest_leaf {flop} {
    lassign [centre $flop] x y
    set best {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst eq $flop || ![is_scan_flop [[$inst getMaster] getName]]} continue
        if {[string match *u_sync_* [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        lassign [centre $inst] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {[llength $best] && $distance >= [lindex $best 0]} continue
        if {![ungated_leaf $net]} continue
        set best [list $distance $net]
    }
    if {![llength $best]} { error "stitch: no kept flop on an ungated leaf for [$flop getName]" }
    return [lindex $best 1]
}

# A chain never ends on a synchroniser's first stage, which would make scan_out a crossing
proc first_stage {inst} { string match *u_sync_*stage1_q* [$inst getName] }

# STITCH
# The core_clk chains must stay within one flop of each other once every new flop is in, so each chain may
# take flops up to the longer of the two final lengths, and a chain below the shorter one must take the
# difference. That leaves a slot or two in nearly every chain, some of them far from the new flops, so the
# slots are given out to keep the longest scan link short: the smallest reach at which every flop and every
# needed slot can be matched. Each flop follows the nearest flop of its chain on an ungated leaf; the
# neighbour's own scan link is kept.
set total [llength $new_flops]
for {set index 0} {$index < $core_chains} {incr index} {
    incr total [llength [dict get $chains $index]]
}
set short_length [expr {$total / $core_chains}]
set long_length [expr {$total % $core_chains ? $short_length + 1 : $short_length}]
set slots {}
for {set index 0} {$index < $core_chains} {incr index} {
    set length [llength [dict get $chains $index]]
    for {set count $length} {$count < $long_length} {incr count} {
        lappend slots [list $index [expr {$count < $short_length}]]
    }
}

# Nearest neighbour of each new flop in each chain
set nearest [dict create]
set distances {}
foreach flop $new_flops {
    lassign [centre $flop] x y
    for {set index 0} {$index < $core_chains} {incr index} {
        set best {}
        foreach neighbour [dict get $chains $index] {
            if {[string match *u_sync_* [$neighbour getName]]} continue
            lassign [centre $neighbour] nx ny
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$distance > $reach} continue
            if {[llength $best] && $distance >= [lindex $best 0]} continue
            if {![ungated_leaf [[$neighbour findITerm CLK] getNet]]} continue
            set best [list $distance $neighbour]
        }
        if {[llength $best]} {
            dict set nearest [$flop getName] $index $best
            lappend distances [lindex $best 0]
        }
    }
}

# Matching of flops to slots within a reach: needed slots first, then every flop; an augmenting path keeps
# matched vertices matched, so needed slots stay filled
proc flop_path {name} {
    foreach slot [dict get $::flop_edges $name] {
        if {[dict exists $::visited slot $slot]} continue
        dict set ::visited slot $slot 1
        if {![dict exists $::slot_owner $slot] || [flop_path [dict get $::slot_owner $slot]]} {
            dict set ::slot_owner $slot $name
            dict set ::flop_slot $name $slot
            return 1
        }
    }
    return 0
}
proc slot_path {slot} {
    foreach name [dict get $::slot_edges $slot] {
        if {[dict exists $::visited flop $name]} continue
        dict set ::visited flop $name 1
        if {![dict exists $::flop_slot $name] || [slot_path [dict get $::flop_slot $name]]} {
            dict set ::slot_owner $slot $name
            dict set ::flop_slot $name $slot
            return 1
        }
    }
    return 0
}
proc matching {limit} {
    set ::slot_owner [dict create]
    set ::flop_slot [dict create]
    set ::flop_edges [dict create]
    set ::slot_edges [dict create]
    for {set slot 0} {$slot < [llength $::slots]} {incr slot} { dict set ::slot_edges $slot {} }
    foreach flop $::new_flops {
        set name [$flop getName]
        dict set ::flop_edges $name {}
        for {set slot 0} {$slot < [llength $::slots]} {incr slot} {
            set index [lindex $::slots $slot 0]
            if {[dict exists $::nearest $name $index] && [lindex [dict get $::nearest $name $index] 0] <= $limit} {
                dict lappend ::flop_edges $name $slot
                dict lappend ::slot_edges $slot $name
            }
        }
    }
    for {set slot 0} {$slot < [llength $::slots]} {incr slot} {
        if {![lindex $::slots $slot 1]} continue
        set ::visited [dict create]
        if {![slot_path $slot]} { return 0 }
    }
    foreach flop $::new_flops {
        if {[dict exists $::flop_slot [$flop getName]]} continue
        set ::visited [dict create]
        if {![flop_path [$flop getName]]} { return 0 }
    }
    return 1
}

set limits [lsort -integer -unique $distances]
set low 0
set high [expr {[llength $limits] - 1}]
if {$high < 0 || ![matching [lindex $limits $high]]} {
    error "stitch: the [llength $new_flops] new flops cannot fill the chains' slots with neighbours within $::env(ECO_STITCH_REACH) um on ungated leaf clock nets"
}
while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[matching [lindex $limits $middle]]} { set high $middle } else { set low [expr {$middle + 1}] }
}
matching [lindex $limits $low]
set choices {}
foreach flop $new_flops {
    set index [lindex $slots [dict get $flop_slot [$flop getName]] 0]
    lassign [dict get $nearest [$flop getName] $index] distance neighbour
    lappend choices [list $distance $flop $index $neighbour]
}
set choices [lsort -integer -index 0 $choices]

set touched [dict create]
set out [open $report_dir/4_stitch.txt w]
foreach choice $choices {
    lassign $choice distance flop index neighbour
    set length [llength [dict get $chains $index]]

    lassign [dict get $after [$neighbour getName]] kind stop feed
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $output
    }
    set clock [[$neighbour findITerm CLK] getNet]
    if {[info exists ::env(ECO_CLOCK_NEAREST)]} {
        set clock [nearest_leaf $flop]
    }
    set enable [[$neighbour findITerm SE] getNet]
    [$flop findITerm SI] connect $feed
    [$flop findITerm SE] connect $enable
    [$flop findITerm CLK] connect $clock
    $stop disconnect
    $stop connect $output
    if {$kind eq "port"} {
        set rewired "port [$stop getName]"
    } else {
        set rewired "pin [[$stop getInst] getName] [[$stop getMTerm] getName]"
    }

    set flops [dict get $chains $index]
    set position [lsearch -exact $flops $neighbour]
    set flops [linsert $flops [expr {$position + 1}] $flop]
    if {[first_stage [lindex $flops end]]} { error "stitch: chain $index would end on [[lindex $flops end] getName]" }
    dict set chains $index $flops
    dict set after [$flop getName] [list $kind $stop $output]
    dict set after [$neighbour getName] [list pin [$flop findITerm SI] $feed]
    foreach net [list $feed $output $clock $enable] { dict set touched [$net getName] 1 }

    puts $out [format "flop %s chain %d position %d length %d neighbour %s distance %.3f clock %s enable %s" \
        [$flop getName] $index [expr {$position + 1}] [expr {$length + 1}] [$neighbour getName] \
        [expr {double($distance) / $dbu}] [$clock getName] [$enable getName]]
    puts $out "rewired $rewired from [$feed getName] to [$output getName]"
    puts "stitch: [$flop getName] into chain $index after [$neighbour getName] ([format %.2f [expr {double($distance) / $dbu}]] um), clock [$clock getName]"
}
close $out

# REPAIR
# The new flops are timed only now that they have a clock, so their cones are repaired again as in the
# placement stage: the new cells alone, with the same margin, every kept cell locked
set added {}
set channel [open $report_dir/4_place.txt]
foreach line [split [string trim [read $channel]] \n] {
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} { error "stitch: [lindex $line 0] of 4_place.txt is not in the database" }
    lappend added $inst
}
close $channel
set locked {}
set before [dict create]
set new_names [dict create]
foreach inst $added { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

# CLOCK DELAY
# A flop named in ECO_CLOCK_DELAY (name and picoseconds, in pairs), new or kept, takes its clock through
# buffers until it comes that much later at the slow corner. Such a flop's D cone is deep and starts at
# registers behind clock gates, while paths from it have time to spare.
estimate_parasitics -placement
set delays [expr {[info exists ::env(ECO_CLOCK_DELAY)] ? $::env(ECO_CLOCK_DELAY) : {}}]
set delayed {}
set out [open $report_dir/4_stitch.txt a]
foreach {register delay} $delays {
    set flop ""
    foreach candidate [$block getInsts] {
        if {[string first "$register\$" [string map {\\ {}} [$candidate getName]]] == 0} { set flop $candidate }
    }
    if {$flop eq "" || [$flop findITerm CLK] eq "NULL"} { error "stitch: ECO_CLOCK_DELAY names $register, which is no flop" }
    lappend delayed $flop
    set pin [get_pins "[$flop getName]/CLK"]
    set start [get_property $pin arrival_max_rise]
    lassign [centre $flop] x y
    set count 0
    while {[get_property $pin arrival_max_rise] < $start + $delay} {
        if {[incr count] > 12} { error "stitch: twelve buffers delay the clock of $register by less than $delay ps" }
        set unit [join [lrange [split $register .] 0 end-1] .]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name "$unit.eco_1_2_clock_delay" -net_name "$unit.eco_1_2_clock_delay_net"
        estimate_parasitics -placement
    }
    puts $out [format "clock_delay %s buffers %d arrival %.1f ps to %.1f ps" $register $count $start \
        [get_property $pin arrival_max_rise]]
    puts "stitch: $register clocked [format %.1f [expr {[get_property $pin arrival_max_rise] - $start}]] ps later through $count buffers"
}

# A delayed flop's short paths can then miss hold, at the slow corner too, since the delay is longest there.
# Repair would pad the D pin, which the
# long paths cross too, so each short path into D gets its delay cell at its input pin with the most setup
# slack (at least 100 ps), and with hold slack to spare for the sizing and wires that follow. A scan input has one path and is padded
# at the pin. This runs again after the repair, whose sizing speeds some short paths up.
proc pad_branches {flops targets out} {
    foreach flop $flops {
        foreach {name target} $targets {
            set end [get_pins "[$flop getName]/$name"]
            for {set round 0} {$round < 16} {incr round} {
                set shortest [lindex [find_timing_paths -path_delay min -to $end] 0]
                if {$shortest eq "" || [get_property $shortest slack] >= $target} break
                set load $end
                if {$name eq "D"} {
                    set load ""
                    set best 100
                    foreach point [get_property $shortest points] {
                        set pin [get_property $point pin]
                        if {[get_property $pin direction] ne "input" || $pin eq $end} continue
                        set spare [get_property $pin slack_max]
                        if {$spare > $best} {
                            set best $spare
                            set load $pin
                        }
                    }
                    if {$load eq ""} break
                }
                insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $load -buffer_name "eco_1_2_branch_hold" \
                    -net_name "eco_1_2_branch_hold_net"
                estimate_parasitics -placement
                puts $out "branch_hold [get_full_name $load] slack [format %.1f [get_property $shortest slack]] ps"
            }
        }
    }
}
pad_branches $delayed {D 80 SI 30} $out
close $out

# The database's own dont_touch is held again after the repair, as in the placement stage
set held_cells [lmap inst [$block getInsts] { if {![$inst isDoNotTouch]} continue; set inst }]
set held_nets [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; set net }]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [lmap inst $added { $inst getName }]]
set free_nets [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} { dict set free_nets [$net getName] 1 }
    }
}
unset_dont_touch [get_nets [dict keys $free_nets]]
# The clock and scan enable nets of the new flops stay as they are
foreach flop $new_flops {
    foreach pin {CLK SE} { set_dont_touch [get_nets [[[$flop findITerm $pin] getNet] getName]] }
}
set moves {size vt_swap}
if {[info exists ::env(ECO_REPAIR_MOVES)]} { set moves $::env(ECO_REPAIR_MOVES) }
repair_timing -setup -setup_margin 60 -sequence $moves -skip_last_gasp
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst $held_cells { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }
set out [open $report_dir/4_stitch.txt a]
pad_branches $delayed {D 45 SI 30} $out
close $out
# Repair may remove new cells as it rebuilds a cone, so they are found again by name
set added {}
set out [open $report_dir/4_stitch.txt a]
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
        puts $out "cell $name [[$inst getMaster] getName]"
    } elseif {[dict exists $new_names $name]} {
        lappend added $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
close $out
if {[llength $resized]} { error "stitch: repair resized [llength $resized] cells of the database, such as [lrange $resized 0 4]" }
detailed_placement -report_file_name $report_dir/4_stitch_failed.txt
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}

# CHAIN REPORT
# In the form of the release's stitch stage, for the chain report traced from the final DEF; the database
# gives names as the DEF writes them
set out [open $report_dir/4_stitch_chains.txt w]
puts $out "chain clock length first last"
for {set index 0} {$index < $chain_count} {incr index} {
    set flops [dict get $chains $index]
    set clock [expr {$index < $core_chains ? "core_clk" : "fab_clk"}]
    puts $out [format "%d %s %d %s %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $out

# TOUCHED NETS
set channel [open $build_dir/4_place_nets.txt]
foreach name [split [string trim [read $channel]] \n] { dict set touched $name 1 }
close $channel
# Nets that the repair took away are left out
set out [open $build_dir/4_stitch_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} { puts $out $name }
}
close $out

check_placement -verbose
write_db $build_dir/4_stitch.odb
