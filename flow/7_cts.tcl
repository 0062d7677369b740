source flow/settings.tcl
source flow/common.tcl

read_corner_views
read_db $build_dir/6_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_padding
set block [ord::get_db_block]

# WIRES
# The platform's clock wire value (51 ohm/um) is for M1; the tree's wires run on M5 and above
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# Off the nets while the tree is built, or the tree builder gives the macros a tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_clocks] macro clock pins set aside"

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_sink_slew $clock_sink_slew

# MACROS ON THE REGISTER TREE
# A macro clock pin loads as much as 40 flops, so each gets a leaf buffer of its own, fed by the net that feeds
# the nearest leaf buffer behind its former net: it is clocked with the registers around it
proc register_leaves {net} {
    set leaves {}
    set stack [list $net]
    set seen [dict create]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[is_repeater $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend stack [$output getNet] }
                }
            } elseif {[is_scan_flop [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach entry $macro_clocks {
    lassign $entry iterm former
    lassign [$iterm getAvgXY] found pin_x pin_y
    set feed $former
    set best_distance ""
    foreach leaf [register_leaves $former] {
        set driver [leaf_driver $leaf]
        if {$driver eq "" || ![is_repeater [[$driver getInst] getMaster]]} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set feed [$input getNet] }
            }
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    incr index
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} { $pin connect $feed }
        if {[$pin isOutputSignal]} { $pin connect $net }
    }
    $iterm connect $net
    puts "clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] by [$buffer getName] from [$feed getName]"
}
global_connect

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean clock arrival, at both corners
read_clocked_constraints
set_wire_rc -clock -layer M5
route_clock_trunks

# REPAIR
estimate_parasitics -placement
with_scan_enable_free repair_design -slew_margin $slew_margin
repair_timing -setup -max_passes 4
# Ends that meet the margin get no padding beyond it: by default the repair pads them too, which at the route
# stage took 1,500 buffers for 55 ends that missed
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

# LEGALISATION
# The macros' leaf buffers stand on their pins until here
detailed_placement
check_placement -verbose

# CHECKS
check_constraints 0
check_supply

estimate_parasitics -placement
write_db $build_dir/7_cts.odb
write_stage_report 7_cts
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/7_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $report_dir/7_cts_hold.txt
report_clock_skew > $report_dir/7_clock.txt
report_clock_latency >> $report_dir/7_clock.txt
