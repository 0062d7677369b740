source flow/settings.tcl
source flow/common.tcl

load_clocked_stage $build_dir/3_cones.odb
set block [ord::get_db_block]
apply_padding
remove_fillers

set added {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend added $inst }
}
if {![llength $added]} { error "place: no unplaced cell in $build_dir/3_cones.odb" }

# START POINTS
# Each new cell goes to the centroid of the placed pins on its nets; cells that meet only other new cells
# follow them over a few rounds
proc pin_centroid {inst placed} {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || ![dict exists $placed $owner]} continue
            lassign [$other getAvgXY] found x y
            if {!$found} { lassign [$owner getLocation] x y }
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
        foreach port [$net getBTerms] {
            lassign [$port getFirstPinLocation] found x y
            if {!$found} continue
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {round($xs / $count)}] [expr {round($ys / $count)}]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} { dict set placed $inst 1 }
}
for {set round 0} {$round < 6} {incr round} {
    set spots [dict create]
    foreach inst $added {
        set spot [pin_centroid $inst $placed]
        if {[llength $spot]} { dict set spots $inst $spot }
    }
    dict for {inst spot} $spots {
        lassign $spot x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
foreach inst $added {
    if {![dict exists $placed $inst]} { error "place: [$inst getName] meets no placed pin" }
}

# LOCKS
# Every other cell is locked from here to the end of legalisation, since a repair that buffers legalises as
# it goes and would push kept cells aside
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

# SIZING
# The new cells come at synthesis's drive, which counts on the layout's repair. Repair may size and buffer
# them alone: every other cell is held by dont_touch, which is lifted again before the database is written.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
estimate_parasitics -placement
set free_nets [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set free_nets [$net getName] 1 }
    }
}
# The database's own dont_touch cells and nets (spare islands, their tie nets, port nets) are held again after
# the repair, since the blanket unset below clears them too
set held_cells [lmap inst [$block getInsts] { if {![$inst isDoNotTouch]} continue; set inst }]
set held_nets [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; set net }]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [lmap inst $added { $inst getName }]]
unset_dont_touch [get_nets [lmap name [dict keys $free_nets] { string map {[ \\[ ] \\]} $name }]]
# 60 ps in hand for the step from the placement's estimate to the extracted routes, which cost the new
# cones up to 48 ps on their longer nets. An ECO may free more kinds of move for its new cells than sizing.
set moves {size vt_swap}
if {[info exists ::env(ECO_REPAIR_MOVES)]} { set moves $::env(ECO_REPAIR_MOVES) }
repair_timing -setup -setup_margin 60 -sequence $moves -skip_last_gasp
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst $held_cells { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        if {$inst ni $added} { lappend added $inst }
    } elseif {$inst ni $added && [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
if {[llength $resized]} { error "place: repair resized [llength $resized] cells of the database, such as [lrange $resized 0 4]" }

# LEGALISATION
# Only the new cells may move
detailed_placement -report_file_name $report_dir/4_place_failed.txt
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# TOUCHED NETS
# Those of the cones stage and every net on a new cell, repair's buffers among them
set touched [dict create]
set channel [open $build_dir/3_cones_nets.txt]
foreach name [split [string trim [read $channel]] \n] { dict set touched $name 1 }
close $channel
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
set out [open $build_dir/4_place_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} { puts $out $name }
}
close $out

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set out [open $report_dir/4_place.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $out
puts "place: [llength $added] new cells placed, [llength $locked] cells held, [dict size $touched] nets touched"
write_db $build_dir/4_place.odb
