source flow/settings.tcl
source flow/common.tcl
set odb_file [expr {[info exists ::env(CONGESTION_ODB)] ? $::env(CONGESTION_ODB) : "$build_dir/8_global_route.odb"}]
set table_file [expr {[info exists ::env(CONGESTION_CLASSES)] ? $::env(CONGESTION_CLASSES) : "$report_dir/8_congestion_classes.txt"}]

# BANDS AND CLASSES
# Gcell rows by y from the die's south edge (um): the south band, and a band of plain logic to set it against
set congestion_band {5.0 20.0}
set congestion_reference {27.0 42.0}
set reset_ports {core_rst_n fab_rst_n}
set reset_synchronizers {u_sync_*rst*}
# After clocks, resets and scan, in order of precedence: port classes by port, then unit classes by instance
set congestion_port_classes {
    ahb {ahb_*}
    payload_ports {pl_*}
    other_ports {hdr_* post_* dma_* rsp_*}
}
set congestion_unit_classes {
    payload_regs {u_stage.s0_* u_stage.s1_* u_stage.u_ps_*}
    counters {u_regs.counter* u_regs.snapshot_hold*}
    regs_other {u_regs.*}
}

read_physical_views
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion classes: $odb_file has no gcell grid, so it was not globally routed"
}
set columns [$grid getGridX]
set rows [$grid getGridY]
set die [$block getDieArea]

# GCELL RANGES
# A gcell row is in a band when its lower edge is
proc band_rows {band} {
    lassign $band low high
    set first ""
    set last ""
    set row 0
    foreach edge $::rows {
        if {$edge >= round($low * $::dbu) && $edge < round($high * $::dbu)} {
            if {$first eq ""} { set first $row }
            set last $row
        }
        incr row
    }
    if {$first eq ""} { error "congestion classes: no gcell row in the band $band um" }
    list $first $last
}
set bands [dict create band [band_rows $congestion_band] reference [band_rows $congestion_reference]]
set last_column [expr {[llength $columns] - 1}]

regexp {^(M\d+)-(M\d+)$} $signal_layers -> lowest highest
set layers {}
for {set level [[$tech findLayer $lowest] getRoutingLevel]} {$level <= [[$tech findLayer $highest] getRoutingLevel]} {incr level} {
    lappend layers [[$tech findRoutingLayer $level] getName]
}
set horizontal {}
foreach name $layers {
    dict set horizontal $name [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"}]
}

# NET CLASSES
# In order of precedence: the first class that claims a net keeps it. Port classes follow the port's nets
# through its repeaters; unit classes take every net with a pin on a matching instance.
proc repeater_chain {nets} {
    set chain [dict create]
    set forward $nets
    while {[llength $forward]} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        if {[dict exists $chain $net]} continue
        dict set chain $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_repeater [[$iterm getInst] getMaster]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend forward [$output getNet] }
            }
        }
    }
    set backward $nets
    while {[llength $backward]} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        dict set chain $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] || ![is_repeater [[$iterm getInst] getMaster]]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![dict exists $chain [$input getNet]]} {
                    lappend backward [$input getNet]
                }
            }
        }
    }
    dict keys $chain
}
proc port_nets {patterns} {
    set found {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend found [$bterm getNet] }
        }
    }
    repeater_chain $found
}
proc unit_nets {patterns} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {![string match $pattern $name]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend found [$iterm getNet] }
            }
            break
        }
    }
    lsort -unique $found
}
set net_class [dict create]
set class_order {}
proc claim {class nets} {
    lappend ::class_order $class
    foreach net $nets {
        if {![dict exists $::net_class $net]} { dict set ::net_class $net $class }
    }
}

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $net }
}
claim clocks $clock_nets
claim resets [repeater_chain [concat [port_nets $reset_ports] [unit_nets $reset_synchronizers]]]

# Chain links are the nets that feed scan inputs alone; a flop output that also feeds logic stays with its unit
set link_nets {}
foreach net [$block getNets] {
    set inputs 0
    set scan_inputs 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr inputs
        if {[[$iterm getMTerm] getName] eq "SI"} { incr scan_inputs }
    }
    if {$inputs && $inputs == $scan_inputs} { lappend link_nets $net }
}
claim scan [concat [port_nets {scan_*}] $link_nets]
foreach {class patterns} $congestion_port_classes {
    claim $class [port_nets $patterns]
}
foreach {class patterns} $congestion_unit_classes {
    claim $class [unit_nets $patterns]
}
lappend class_order others

# DEMAND
# A guide takes one track on every gcell edge that it crosses in its layer's direction; the edge is counted in
# the gcell on its west or south side, as the router counts its own usage
set step_x [expr {[lindex $columns 1] - [lindex $columns 0]}]
set step_y [expr {[lindex $rows 1] - [lindex $rows 0]}]
proc column_of {x} { expr {min($x / $::step_x, $::last_column)} }
proc row_of {y} { expr {min($y / $::step_y, [llength $::rows] - 1)} }
set demand [dict create]
set class_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set class [expr {[dict exists $net_class $net] ? [dict get $net_class $net] : "others"}]
    dict incr class_nets $class
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {![dict exists $horizontal $layer]} continue
        set box [$guide getBox]
        set column0 [column_of [$box xMin]]
        set column1 [column_of [expr {[$box xMax] - 1}]]
        set row0 [row_of [$box yMin]]
        set row1 [row_of [expr {[$box yMax] - 1}]]
        if {[dict get $horizontal $layer]} {
            set columns_crossed [expr {$column1 - $column0}]
            set row_top $row1
        } else {
            set columns_crossed [expr {$column1 - $column0 + 1}]
            set row_top [expr {$row1 - 1}]
        }
        dict for {band range} $bands {
            lassign $range first last
            set crossed [expr {$columns_crossed * max(0, min($row_top, $last) - max($row0, $first) + 1)}]
            if {$crossed > 0} { dict incr demand "$band $class $layer" $crossed }
        }
    }
}
proc demand_of {band class layer} {
    expr {[dict exists $::demand "$band $class $layer"] ? [dict get $::demand "$band $class $layer"] : 0}
}

# CAPACITY
# Tracks that the router counts as used but no guide takes are blocked. Those under a supply shape of the layer,
# bloated by the layer's spacing, are the grid's; the rest lie under macros, pins and other obstructions.
set supply_shapes [dict create]
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {[dict exists $horizontal $layer]} {
                dict lappend supply_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
proc supply_tracks {layer band} {
    lassign [dict get $::bands $band] first last
    set tech_layer [$::tech findLayer $layer]
    set track_grid [$::block findTrackGrid $tech_layer]
    set across [expr {[dict get $::horizontal $layer] ? [$track_grid getGridY] : [$track_grid getGridX]}]
    set reach [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
    set covered [dict create]
    if {![dict exists $::supply_shapes $layer]} { return 0 }
    foreach shape [dict get $::supply_shapes $layer] {
        lassign $shape x0 y0 x1 y1
        if {[dict get $::horizontal $layer]} {
            lassign [list $y0 $y1 $x0 $x1] low high along0 along1
        } else {
            lassign [list $x0 $x1 $y0 $y1] low high along0 along1
        }
        foreach track $across {
            if {$track < $low - $reach || $track > $high + $reach} continue
            if {[dict get $::horizontal $layer]} {
                set row [row_of $track]
                if {$row < $first || $row > $last} continue
                for {set column [column_of $along0]} {$column <= [column_of [expr {$along1 - 1}]]} {incr column} {
                    dict set covered "$track $column" 1
                }
            } else {
                set row0 [expr {max($first, [row_of $along0])}]
                set row1 [expr {min($last, [row_of [expr {$along1 - 1}]])}]
                for {set row $row0} {$row <= $row1} {incr row} {
                    dict set covered "$track $row" 1
                }
            }
        }
    }
    dict size $covered
}

# Gcells wholly under a macro leave out the layers that it blocks, as the congestion picture does
set macro_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set blocked {}
    foreach shape [$master getObstructions] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend blocked [$layer getName] }
    }
    set box [$inst getBBox]
    for {set row 0} {$row < [llength $rows]} {incr row} {
        set y0 [lindex $rows $row]
        set y1 [expr {$row + 1 < [llength $rows] ? [lindex $rows [expr {$row + 1}]] : [$die yMax]}]
        if {$y0 < [$box yMin] || $y1 > [$box yMax]} continue
        for {set column 0} {$column <= $last_column} {incr column} {
            set x0 [lindex $columns $column]
            set x1 [expr {$column < $last_column ? [lindex $columns [expr {$column + 1}]] : [$die xMax]}]
            if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
            foreach layer [lsort -unique $blocked] { dict set macro_cells "$layer $column $row" 1 }
        }
    }
}

# Rows that a supply strap on the top signal layer but one crosses from edge to edge
set totals [dict create]
set hot [dict create]
set strap_rows [dict create]
set strap_layer [lindex $layers end-1]
foreach shape [expr {[dict exists $supply_shapes $strap_layer] ? [dict get $supply_shapes $strap_layer] : {}}] {
    lassign $shape x0 y0 x1 y1
    if {$x1 - $x0 > [$die dx] / 2} {
        for {set row [row_of $y0]} {$row <= [row_of [expr {$y1 - 1}]]} {incr row} { dict set strap_rows $row 1 }
    }
}
dict for {band range} $bands {
    lassign $range first last
    for {set row $first} {$row <= $last} {incr row} {
        for {set column 0} {$column <= $last_column} {incr column} {
            foreach way {1 0} {
                set way_capacity($way) 0
                set way_usage($way) 0
            }
            foreach layer $layers {
                set tech_layer [$tech findLayer $layer]
                set cap [expr {int([$grid getCapacity $tech_layer $column $row])}]
                set use [expr {int([$grid getUsage $tech_layer $column $row])}]
                dict incr totals "$band $layer capacity" $cap
                dict incr totals "$band $layer usage" $use
                if {[dict exists $macro_cells "$layer $column $row"]} {
                    dict incr totals "$band $layer macro" $cap
                    continue
                }
                set way [dict get $horizontal $layer]
                incr way_capacity($way) $cap
                incr way_usage($way) $use
            }
            set ratio 0.0
            foreach way {1 0} {
                if {$way_capacity($way) > 0} { set ratio [expr {max($ratio, double($way_usage($way)) / $way_capacity($way))}] }
            }
            dict incr totals "$band gcells"
            if {$ratio >= 0.9} {
                dict incr hot "$band all"
                if {[dict exists $strap_rows $row]} { dict incr hot "$band strap" }
            }
        }
    }
}
proc total_of {key} { expr {[dict exists $::totals $key] ? [dict get $::totals $key] : 0} }
proc hot_of {key} { expr {[dict exists $::hot $key] ? [dict get $::hot $key] : 0} }

# REPORT
file mkdir [file dirname $table_file]
set out [open $table_file w]
puts $out "congestion classes of $odb_file"
dict for {band range} $bands {
    lassign $range first last
    puts $out [format "%s: gcell rows %d to %d, y %.2f to %.2f um, whole width, %d gcells" $band $first $last \
        [expr {[lindex $rows $first] / double($dbu)}] [expr {([lindex $rows $last] + $step_y) / double($dbu)}] \
        [total_of "$band gcells"]]
}

set header [format "%-16s %6s" class nets]
foreach layer $layers { append header [format " %7s" "$layer [expr {[dict get $horizontal $layer] ? {H} : {V}}]"] }
append header [format " %8s %8s %6s %9s" horizontal vertical share reference]
puts $out "\ntracks taken in the band by class: gcell edges crossed by global-route guides, by layer (H, V)"
puts $out $header
set band_horizontal 0
foreach class $class_order {
    foreach layer $layers {
        if {[dict get $horizontal $layer]} { incr band_horizontal [demand_of band $class $layer] }
    }
}
if {$band_horizontal == 0} {
    close $out
    error "congestion classes: no guide of $odb_file crosses the band"
}
set sums [dict create]
foreach class [concat $class_order total] {
    if {$class eq "total"} {
        set nets [tcl::mathop::+ {*}[dict values $class_nets]]
    } else {
        set nets [expr {[dict exists $class_nets $class] ? [dict get $class_nets $class] : 0}]
    }
    set line [format "%-16s %6d" $class $nets]
    set ways [dict create 1 0 0 0]
    set reference 0
    foreach layer $layers {
        set way [dict get $horizontal $layer]
        if {$class eq "total"} {
            set value [expr {[dict exists $sums $layer] ? [dict get $sums $layer] : 0}]
            set reference_value [expr {[dict exists $sums "reference $layer"] ? [dict get $sums "reference $layer"] : 0}]
        } else {
            set value [demand_of band $class $layer]
            set reference_value [demand_of reference $class $layer]
            dict incr sums $layer $value
            dict incr sums "reference $layer" $reference_value
        }
        append line [format " %7d" $value]
        dict incr ways $way $value
        if {$way} { incr reference $reference_value }
    }
    set share [expr {$band_horizontal ? 100.0 * [dict get $ways 1] / $band_horizontal : 0.0}]
    append line [format " %8d %8d %5.1f%% %9d" [dict get $ways 1] [dict get $ways 0] $share $reference]
    puts $out $line
}
puts $out "(share: of the band's horizontal tracks; reference: horizontal tracks in the reference band)"

puts $out "\ncapacity of the band by layer, in tracks over its gcells"
puts $out [format "%-6s %9s %9s %9s %9s %9s %9s %9s" layer capacity usage guides blocked supply macros other]
foreach layer $layers {
    set capacity [total_of "band $layer capacity"]
    set usage [total_of "band $layer usage"]
    set guides [expr {[dict exists $sums $layer] ? [dict get $sums $layer] : 0}]
    set blocked [expr {$usage - $guides}]
    set macros [total_of "band $layer macro"]
    set supply [expr {min([supply_tracks $layer band], max(0, $blocked - $macros))}]
    set other [expr {$blocked - $macros - $supply}]
    puts $out [format "%-6s %9d %9d %9d %9d %9d %9d %9d" "$layer [expr {[dict get $horizontal $layer] ? {H} : {V}}]" \
        $capacity $usage $guides $blocked $supply $macros $other]
}
puts $out "(blocked: usage that no guide accounts for; supply: tracks under the VDD and VSS shapes of the layer, one spacing\
    around; macros: every track of gcells wholly under a macro that blocks the layer)"

dict for {band range} $bands {
    set gcells [total_of "$band gcells"]
    puts $out [format "\n%s: %d of %d gcells (%.1f%%) at 90%% or more in the busier direction, %d of them on the rows of\
        the $strap_layer supply straps" $band [hot_of "$band all"] $gcells [expr {100.0 * [hot_of "$band all"] / max(1, $gcells)}] \
        [hot_of "$band strap"]]
}
close $out
puts [exec cat $table_file]
