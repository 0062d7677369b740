source flow/settings.tcl
source flow/common.tcl

load_stage $build_dir/4_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# ISLAND
# Cells in the plan's order after the tie cell, each with its padding, in rows of island_sites sites
set island_sites 80
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set island [list [list [spare_kind [$tie_master getName]] $tie_master 1]]
foreach {master_name count} $spare_island {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    lappend island [list [spare_kind $master_name] $master $count]
}
set slots {}
set x 0
set y 0
foreach entry $island {
    lassign $entry kind master count
    set pad [expr {[padded_master $master] ? $padding_sites * $site_width : 0}]
    set width [expr {[$master getWidth] + 2 * $pad}]
    for {set index 0} {$index < $count} {incr index} {
        if {$x + $width > $island_sites * $site_width} {
            set x 0
            incr y $row_height
        }
        lappend slots [list $kind $index $master [expr {$x + $pad}] $y]
        incr x $width
    }
}
set island_rows [expr {$y / $row_height + 1}]

# DENSITY MAP
# Cell area of the global placement in bins of four rows by as many sites, and the bins within the clearance of a
# macro or a placement blockage. The clearance keeps islands off the macros' pin channels and out of the mouths
# of the register-file channels, where the wires to the pins run.
set clearance 2.16
set bin_width [expr {4 * $row_height / $site_width * $site_width}]
set bin_height [expr {4 * $row_height}]
set columns [expr {[$core dx] / $bin_width}]
set rows [expr {[$core dy] / $bin_height}]
proc bin_of {x y} {
    list [expr {($x - [$::core xMin]) / $::bin_width}] [expr {($y - [$::core yMin]) / $::bin_height}]
}
set area [dict create]
set obstacles {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles $box
        continue
    }
    set key [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr area $key [expr {[$box dx] * [$box dy]}]
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
set margin [expr {round($clearance * $dbu)}]
set blocked [dict create]
foreach box $obstacles {
    lassign [bin_of [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}]] first_column first_row
    lassign [bin_of [expr {[$box xMax] + $margin - 1}] [expr {[$box yMax] + $margin - 1}]] last_column last_row
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            dict set blocked [list $column $row] 1
        }
    }
}

# ISLAND PLACES
# Each grid point takes the nearest free spot. The fill of the global placement over the island and one bin
# around it goes into the map.
set island_columns [expr {($island_sites * $site_width + $bin_width - 1) / $bin_width}]
set island_bins [expr {($island_rows * $row_height + $bin_height - 1) / $bin_height}]
proc spot_fill {column row} {
    set cells 0
    set free 0
    for {set c [expr {$column - 1}]} {$c <= $column + $::island_columns} {incr c} {
        for {set r [expr {$row - 1}]} {$r <= $row + $::island_bins} {incr r} {
            if {$c < 0 || $r < 0 || $c >= $::columns || $r >= $::rows} continue
            set key [list $c $r]
            if {[dict exists $::blocked $key]} continue
            incr free
            if {[dict exists $::area $key]} { set cells [expr {$cells + [dict get $::area $key]}] }
        }
    }
    expr {$free ? double($cells) / ($free * $::bin_width * $::bin_height) : 0.0}
}
proc spot_free {column row} {
    if {$column < 0 || $row < 0 || $column + $::island_columns > $::columns || $row + $::island_bins > $::rows} {
        return 0
    }
    for {set c $column} {$c < $column + $::island_columns} {incr c} {
        for {set r $row} {$r < $row + $::island_bins} {incr r} {
            if {[dict exists $::blocked [list $c $r]]} { return 0 }
        }
    }
    return 1
}
set reach_limit 40
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set places {}
for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
    for {set grid_column 0} {$grid_column < $spare_columns} {incr grid_column} {
        set point_x [expr {[$core xMin] + ($grid_column + 0.5) * $pitch_x}]
        set point_y [expr {[$core yMin] + ($grid_row + 0.5) * $pitch_y}]
        lassign [bin_of [expr {round($point_x)}] [expr {round($point_y)}]] centre_column centre_row
        set centre_column [expr {$centre_column - $island_columns / 2}]
        set centre_row [expr {$centre_row - $island_bins / 2}]
        set best ""
        for {set dc -$reach_limit} {$dc <= $reach_limit} {incr dc} {
            for {set dr -$reach_limit} {$dr <= $reach_limit} {incr dr} {
                set distance [expr {hypot($dc * $bin_width, $dr * $bin_height)}]
                if {$best ne "" && $distance >= [lindex $best 0]} continue
                set column [expr {$centre_column + $dc}]
                set row [expr {$centre_row + $dr}]
                if {[spot_free $column $row]} { set best [list $distance $column $row] }
            }
        }
        if {$best eq ""} {
            error "spares: no free spot for island x${grid_column}_y${grid_row} within $reach_limit bins"
        }
        lassign $best distance column row
        lappend places [list $grid_column $grid_row $point_x $point_y \
            [expr {[$core xMin] + $column * $bin_width}] [expr {[$core yMin] + $row * $bin_height}] \
            [spot_fill $column $row]]
    }
}

# CELLS
# Gate inputs and flop data go to the island's tie cell. The flops are clocked by core_clk, take scan_en and
# are left free, because the tree builder stops on a dont_touch flop; their scan inputs are stitched later.
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set created 0
foreach place $places {
    lassign $place grid_column grid_row point_x point_y x0 y0 fill
    set prefix spare_x${grid_column}_y${grid_row}
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach slot $slots {
        lassign $slot kind index master x y
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        set y [expr {$y0 + $y}]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation [expr {$x0 + $x}] $y
        $inst setPlacementStatus PLACED
        if {$master eq $tie_master} {
            [$inst findITerm $tie_pin] connect $low
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            switch -- [$mterm getName] {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect $scan_enable }
                SI {}
                default { $iterm connect $low }
            }
        }
        if {![is_scan_flop [$master getName]]} { $inst setDoNotTouch 1 }
        incr created
    }
    $low setDoNotTouch 1
}
global_connect
puts "spares: $created cells in [llength $places] islands"

# MAP
set map [open $report_dir/4_spares_map.txt w]
puts $map [format "spare islands: %d on a %d x %d grid, pitch %.2f x %.2f um, %d cells each with the tie cell" \
    [llength $places] $spare_columns $spare_rows [microns $pitch_x] [microns $pitch_y] [llength $slots]]
puts $map "\nisland grid_x grid_y x0 y0 x1 y1 moved_um fill"
foreach place $places {
    lassign $place grid_column grid_row point_x point_y x0 y0 fill
    set x1 [expr {$x0 + $island_sites * $site_width}]
    set y1 [expr {$y0 + $island_rows * $row_height}]
    set moved [expr {abs(($x0 + $x1) / 2.0 - $point_x) + abs(($y0 + $y1) / 2.0 - $point_y)}]
    puts $map [format "x%d_y%d %.2f %.2f %.2f %.2f %.2f %.2f %.1f %.2f" $grid_column $grid_row \
        [microns $point_x] [microns $point_y] [microns $x0] [microns $y0] [microns $x1] [microns $y1] \
        [microns $moved] $fill]
}
puts $map "\nkind master per_island total"
foreach entry $island {
    lassign $entry kind master count
    puts $map [format "%s %s %d %d" $kind [$master getName] $count [expr {$count * [llength $places]}]]
}
puts $map [format "all - %d %d" [llength $slots] $created]
close $map
puts [exec cat $report_dir/4_spares_map.txt]

# CHECKS
check_constraints 1
write_db $build_dir/4_spares.odb
write_stage_report 4_spares
