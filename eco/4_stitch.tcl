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

# A chain never ends on a synchroniser's first stage, which would make scan_out a crossing
proc first_stage {inst} { string match *u_sync_*stage1_q* [$inst getName] }

# STITCH
proc earlier {key other} {
    foreach value $key reference $other {
        if {$value != $reference} { return [expr {$value < $reference}] }
    }
    return 0
}

# Each new flop goes into a shortest core_clk chain, so that the chains stay within one flop of each other,
# and follows the nearest flop of such a chain that lies within reach on an ungated leaf; the neighbour's
# own scan link is kept
set touched [dict create]
set out [open $report_dir/4_stitch.txt w]
foreach flop $new_flops {
    lassign [centre $flop] x y
    set shortest ""
    for {set index 0} {$index < $core_chains} {incr index} {
        set length [llength [dict get $chains $index]]
        if {$shortest eq "" || $length < $shortest} { set shortest $length }
    }
    set best {}
    for {set index 0} {$index < $core_chains} {incr index} {
        set flops [dict get $chains $index]
        if {[llength $flops] != $shortest} continue
        foreach neighbour $flops {
            if {[string match *u_sync_* [$neighbour getName]]} continue
            lassign [centre $neighbour] nx ny
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$distance > $reach} continue
            if {![ungated_leaf [[$neighbour findITerm CLK] getNet]]} continue
            set key [list [llength $flops] $distance $index]
            if {![llength $best] || [earlier $key [lindex $best 0]]} { set best [list $key $neighbour] }
        }
    }
    if {![llength $best]} {
        error "stitch: no flop of a shortest core_clk chain ($shortest flops) lies within $::env(ECO_STITCH_REACH) um of [$flop getName] on an ungated leaf clock net"
    }
    lassign $best key neighbour
    lassign $key length distance index

    lassign [dict get $after [$neighbour getName]] kind stop feed
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $output
    }
    set clock [[$neighbour findITerm CLK] getNet]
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
estimate_parasitics -placement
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
