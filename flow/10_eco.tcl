source flow/settings.tcl
source flow/common.tcl

load_clocked_stage $build_dir/9_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_padding
route_clock_trunks
set block [ord::get_db_block]

# FIX LIST
# size INSTANCE MASTER, or buffer LOAD_PIN MASTER for a buffer in front of one load
set fix_list $::env(ECO_FIXES)
set fixes {}
set channel [open $fix_list]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(size|buffer) (\S+) (\S+)$} $line -> kind target master]} {
        error "eco: $fix_list: no fix reads '$line'"
    }
    lappend fixes [list $kind $target $master]
}
close $channel

# NOTHING TO FIX
# The routed database passes through as it is, and its DEF must come out the same
if {![llength $fixes]} {
    puts "eco: $fix_list lists no fix, so the routed layout is kept unchanged"
    write_db $build_dir/10_eco.odb
    write_def $build_dir/final.def
    if {[catch {exec cmp -s $build_dir/9_route.def $build_dir/final.def}]} {
        error "eco: final.def differs from 9_route.def although nothing was fixed"
    }
    exit
}

# EDITS
# Fillers go first, so that a wider cell or a new buffer finds free sites
remove_fillers
global_route -start_incremental
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set edited {}
set index 0
foreach fix $fixes {
    lassign $fix kind target master
    if {[get_lib_cells -quiet */$master] eq ""} {
        error "eco: no library cell $master"
    }
    switch $kind {
        size {
            set cell [get_cells -quiet [string map {[ \\[ ] \\]} $target]]
            if {$cell eq ""} { error "eco: no instance $target" }
            set former [get_property $cell ref_name]
            if {![replace_cell $cell $master]} { error "eco: $target could not become $master" }
            lappend edited [sta::sta_to_db_inst $cell]
            puts "eco: $target $former -> $master"
        }
        buffer {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $target]]
            if {$pin eq ""} { error "eco: no pin $target" }
            set net [get_full_name [get_nets -of_objects $pin]]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            set buffer [insert_buffer -buffer_cell $master -load_pins $pin -location $location \
                -buffer_name eco_buffer_$index -net_name eco_net_$index]
            set buffer [sta::sta_to_db_inst $buffer]
            lappend edited $buffer
            puts "eco: [$buffer getName] ($master) on $net in front of $target"
            incr index
        }
    }
}

# PLACEMENT
# Only the edited cells may move: the others are locked while the placer legalises
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $edited || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# WIRES OF THE EDITED CELLS
# Every net on an edited cell loses its wires and is routed again
set rerouted [dict create]
foreach inst $edited {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $edited] cells edited, [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/10_eco_congestion.rpt

# ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/10_eco_drc.rpt -verbose 1
set violations [finish_route]
if {$violations} {
    error "eco: $violations violations left, listed in $report_dir/10_eco_drc.rpt"
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
check_supply
set antennas [check_antennas -report_file $report_dir/10_eco_antennas.txt]
if {$antennas} {
    error "eco: $antennas antenna violations"
}

write_db $build_dir/10_eco.odb
write_def $build_dir/final.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_stage_report 10_eco
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/10_eco_paths.txt
report_checks -path_delay min -group_path_count 10 -scenes fast -digits 1 > $report_dir/10_eco_hold.txt
write_fix_report $report_dir/10_eco_violations.txt 0.0 $routed_hold_margin
