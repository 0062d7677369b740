source flow/settings.tcl
source flow/common.tcl

# The placed database, or the stitched one where new flops were stitched into the chains
set placed $::env(ECO_ROUTE_FROM)
load_clocked_stage $build_dir/$placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_padding
route_clock_trunks
set block [ord::get_db_block]

set touched {}
set channel [open $build_dir/${placed}_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route: touched net $name is not in the database" }
    lappend touched $net
}
close $channel

# GLOBAL ROUTE
# The edits were made in earlier sessions, so each touched net is marked for the incremental router by
# taking one of its pins off and on again
global_route -start_incremental
foreach net $touched {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} { error "route: touched net [$net getName] has no pin" }
    $iterm disconnect
    $iterm connect $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "route: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion.rpt

# DETAILED ROUTE
# DRT-1231 can stop an ECO route on nets that were not touched; their wires go too and the route runs again
lassign [split $signal_layers -] bottom_layer top_layer
for {set attempt 1} {1} {incr attempt} {
    if {![catch {
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $report_dir/5_route_drc.rpt -verbose 1
    } message]} break
    if {$attempt > 2 || ![string match *DRT-1231* $message]} { error "route: $message" }
    set names [regexp -all -inline {net[ :]+(\S+)} $message]
    puts "route: DRT-1231 on attempt $attempt: $message"
    foreach {- name} $names {
        set net [$block findNet [string trim $name "'\".,"]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
set violations [finish_route]
if {$violations} {
    error "route: $violations violations left, listed in $report_dir/5_route_drc.rpt"
}
# A touched net that the incremental router left without guides shows here as an open
set faults [check_wiring]
if {$faults} {
    error "route: check_wiring finds $faults opens, dead ends or rings"
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
check_supply
set antennas [check_antennas -report_file $report_dir/5_antennas.txt]
if {$antennas} {
    error "route: $antennas antenna violations"
}

# The routed stage's names, so that flow/10_eco.tcl takes this database as it is
write_db $build_dir/9_route.odb
write_def $build_dir/9_route.def
