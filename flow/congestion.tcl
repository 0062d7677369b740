source flow/settings.tcl
source flow/common.tcl
set odb_file [expr {[info exists ::env(CONGESTION_ODB)] ? $::env(CONGESTION_ODB) : "$build_dir/8_global_route.odb"}]
set grid_file [expr {[info exists ::env(CONGESTION_GRID)] ? $::env(CONGESTION_GRID) : "$report_dir/8_congestion_grid.txt"}]

read_physical_views
read_db $odb_file

# The router keeps each gcell's tracks and their use in the database, layer by layer
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion: $odb_file has no gcell grid, so it was not globally routed"
}
set columns [$grid getGridX]
set rows [$grid getGridY]

file mkdir [file dirname $grid_file]
set out [open $grid_file w]
puts $out "units [[[ord::get_db] getTech] getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "columns $columns"
puts $out "rows $rows"

# Macros with the layers that they block; the router counts their tracks there as taken
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set blocked {}
    foreach shape [$master getObstructions] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
            lappend blocked [$layer getName]
        }
    }
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort $blocked]"
}

# Signal layers only; M1 holds no global routes
regexp {^(M\d+)-(M\d+)$} $signal_layers -> lowest highest
set tech [[ord::get_db] getTech]
set first [[$tech findLayer $lowest] getRoutingLevel]
set last [[$tech findLayer $highest] getRoutingLevel]
set total_usage 0
for {set level $first} {$level <= $last} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set name [$layer getName]
    puts $out "layer $name [$layer getDirection]"
    set layer_usage 0
    for {set row 0} {$row < [llength $rows]} {incr row} {
        set capacity {}
        set usage {}
        for {set column 0} {$column < [llength $columns]} {incr column} {
            lappend capacity [expr {int([$grid getCapacity $layer $column $row])}]
            set used [expr {int([$grid getUsage $layer $column $row])}]
            lappend usage $used
            incr layer_usage $used
        }
        puts $out "capacity $name $row $capacity"
        puts $out "usage $name $row $usage"
    }
    puts "congestion: $name usage $layer_usage tracks"
    incr total_usage $layer_usage
}
close $out

if {$total_usage == 0} {
    error "congestion: no gcell of $odb_file holds any route"
}
puts "congestion: [llength $columns] x [llength $rows] gcells written to $grid_file"
