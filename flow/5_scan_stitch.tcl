source flow/settings.tcl
source flow/common.tcl

load_stage $build_dir/4_spares.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_padding
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# DOMAINS
# Each scan flop belongs to the clock that reaches it, through clock gates
set domain_flops [dict create]
set counted 0
foreach clock {core_clk fab_clk} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![is_scan_flop [[$inst getMaster] getName]]} continue
        set location [$inst getLocation]
        lappend flops [list $inst [lindex $location 0] [lindex $location 1]]
    }
    dict set domain_flops $clock $flops
    incr counted [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$counted != $scan_flops} {
    error "scan stitch: $counted of $scan_flops scan flops have one clock"
}

# CLOCK GROUPS
# Chain neighbours under two clock gates differ by up to 30 ps in clock arrival behind the tree, and most such
# links took a hold buffer or two. A chain therefore keeps the flops of one gate together, and ungated flops
# together by square of the placement, much as the tree clusters its leaves.
set square [expr {round($clock_group_square * $dbu)}]
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    lassign [$inst getLocation] x y
    return "square [expr {$x / $::square}] [expr {$y / $::square}]"
}

# Groups as {name count x y flops}, at the mean location of their flops
proc clock_groups {flops} {
    set members [dict create]
    foreach flop $flops {
        dict lappend members [clock_group [lindex $flop 0]] $flop
    }
    set groups {}
    dict for {name group} $members {
        set x 0.0
        set y 0.0
        foreach flop $group {
            set x [expr {$x + [lindex $flop 1]}]
            set y [expr {$y + [lindex $flop 2]}]
        }
        set count [llength $group]
        lappend groups [list $name $count [expr {$x / $count}] [expr {$y / $count}] $group]
    }
    return $groups
}

# CHAIN ORDER
# Whole groups are dealt to the chains from west to east, in the order of the chains' ports along the south
# edge, and a group is split only where a chain is full, so lengths differ by one flop at most. A chain runs up
# through the groups of its west half and down through those of its east half, so both its ends lie near its
# ports.
proc port_x {name} {
    set box [lindex [[$::block findBTerm $name] getBPins] 0]
    [$box getBBox] xMin
}
proc deal {flops count} {
    set ordered {}
    foreach group [lsort -real -index 2 [clock_groups $flops]] {
        lappend ordered {*}[lsort -integer -index 2 [lindex $group 4]]
    }
    set chains {}
    set total [llength $ordered]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {($index + 1) * $total / $count}]
        lappend chains [lrange $ordered $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}
# Within a group each step goes to the nearest flop left, from where the chain stands
proc nearest_first {flops x y} {
    set path {}
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend path $flop
        lassign $flop inst x y
        set flops [lreplace $flops $best $best]
    }
    return $path
}
proc serpentine {flops} {
    set groups [lsort -real -index 2 [clock_groups $flops]]
    set half [expr {[llength $flops] / 2}]
    set west {}
    set east {}
    set counted 0
    foreach group $groups {
        if {$counted < $half} { lappend west $group } else { lappend east $group }
        incr counted [lindex $group 1]
    }
    set chain {}
    set x [lindex [lsort -real -index 1 $flops] 0 1]
    set y 0
    foreach group [concat [lsort -real -index 3 $west] [lsort -real -decreasing -index 3 $east]] {
        set path [nearest_first [lindex $group 4] $x $y]
        lappend chain {*}$path
        lassign [lindex $path end] inst x y
    }
    return $chain
}

# A chain never ends on a synchroniser's first stage, which would make scan_out a crossing
proc first_stage {inst} { string match *u_sync_*stage1_q* [$inst getName] }
proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index > 0 && [first_stage [lindex $chain $index 0]]} {incr index -1} {}
    if {$index == $last} { return $chain }
    set moved [lindex $chain $index]
    concat [lreplace $chain $index $index] [list $moved]
}

set chains {}
foreach {clock first count} [list core_clk 0 $core_chains fab_clk $core_chains $fab_chains] {
    set indexes {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend indexes [list $chain [port_x scan_in\[$chain\]]]
    }
    set indexes [lsort -integer -index 1 $indexes]
    foreach flops [deal [dict get $domain_flops $clock] $count] entry $indexes {
        lappend chains [list [lindex $entry 0] $clock [safe_end [serpentine $flops]]]
    }
}

# STITCH
# Chains invert at every flop, since the scan flops have only QN
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}
# Logic that drove a port before, and now drives nothing, goes
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { return }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_dangling $input }
}

set report [open $report_dir/5_scan_chains.txt w]
puts $report "chain clock length first last"
foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry chain clock flops
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in\[$chain\]]
        $scan_in connect $previous
    }
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL"} { remove_dangling $tied }
    puts $report [format "%d %s %d %s %s" $chain $clock [llength $flops] \
        [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}
close $report

# SCAN ENABLE
# scan_en is held by case analysis in this mode, so its net is buffered on request
estimate_parasitics -placement
repair_design -case_ports

check_constraints 0
write_db $build_dir/5_scan_stitch.odb
write_stage_report 5_scan_stitch
