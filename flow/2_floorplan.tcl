source flow/settings.tcl
source flow/common.tcl

read_physical_views
read_views
read_verilog $build_dir/1_synth.v
link_design $top
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} { expr {round($microns * $::dbu)} }
proc microns {value} { expr {double($value) / $::dbu} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
foreach lib [$db getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_object $found }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]

# MACROS BY ROLE
# Found by master, told apart by the wrapper instance that holds them, in the order of their index
proc macros_like {master role} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "${role}(\[0-9\]*)" [$inst getName] -> index]} {
            lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
        }
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}
set posted_ways [macros_like fakeram_256x128 pt_way]
set unexpected_ways [macros_like fakeram_256x128 ux_way]
set resume_macros [concat [macros_like fakeregfile_128x64 rs_lo] [macros_like fakeregfile_128x64 rs_hi]]
set staging_macros [macros_like fakeregfile_128x64 ps_]
set placed_count [llength [concat $posted_ways $unexpected_ways $resume_macros $staging_macros]]
set macro_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macro_count } }
if {$placed_count != $macro_count || [llength $unexpected_ways] != 2 || [llength $resume_macros] != 2
    || [llength $staging_macros] != 4 || [llength $posted_ways] < 3} {
    error "floorplan: found $placed_count of $macro_count macros by role"
}
set ram_master [[lindex $posted_ways 0] getMaster]
set ram_master_name [$ram_master getName]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set regfile_master [[lindex $staging_macros 0] getMaster]
set regfile_master_name [$regfile_master getName]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]

# OUTLINE
# Utilization counts every flop at its scan twin's area, and the spare islands of the plan, over the core less the
# macros. The spares are placed after global placement, so their area is counted here from the plan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [micron_area $master]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set cell_area [expr {$cell_area + [micron_area $master]}]
}
set spare_area [spare_plan_area]

# The north row ends flush with the core's top edge, within one row, with its origin on the macro grid
set north_offset ""
for {set steps 0} {$steps < 200} {incr steps} {
    if {abs([snap_up [expr {$steps * $grid_step + $ram_height}] $row_height] - $core_height) < 1e-6} {
        set north_offset [expr {$steps * $grid_step}]
    }
}
if {$north_offset eq ""} {
    error "floorplan: no step of the macro grid ends the north row at the core height $core_height um"
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]
set start_utilization [expr {($cell_area + $spare_area) / ($core_width * $core_height - $macro_area)}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: cells %.1f um2 (scan-mapped), spares %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $spare_area $macro_area $core_width $core_height]
puts [format "floorplan: die %.2f x %.2f um = %.1f um2, starting utilization %.2f%% (aimed %.0f%%)" \
    $die_x1 $die_y1 [expr {$die_x1 * $die_y1}] [expr {100.0 * $start_utilization}] [expr {100.0 * $utilization}]]

# TRACKS
# The kit's tracks, but every third M7 track is left out
set reserved_tracks {}
set channel [open $platform/openRoad/make_tracks.tcl]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*make_tracks\s+(\S+)\s+(.*)$} $line -> layer options]} continue
    if {$layer ne $reserved_layer} {
        make_tracks $layer {*}$options
        continue
    }
    set x_offset [dict get $options -x_offset]
    set x_pitch [dict get $options -x_pitch]
    for {set index 0} {$index < $reserved_period} {incr index} {
        set offset [expr {$x_offset + $index * $x_pitch}]
        if {$index == $reserved_index} {
            set reserved_offset $offset
            continue
        }
        make_tracks $layer -x_offset $offset -x_pitch [expr {$reserved_period * $x_pitch}] \
            -y_offset [dict get $options -y_offset] -y_pitch [dict get $options -y_pitch]
    }
    set reserved_pitch [expr {$reserved_period * $x_pitch}]
}
close $channel

# MACRO PLACEMENT
# A macro pin is a 24 nm square on the macro's edge, 24 nm from the ends of the macro's M4 supply stripes. The
# router reaches it cleanly only from an M5 track 2 to 8 nm inward of its centre: a track on the pin's inner
# edge (12 nm) left 494 markers, and one 6 nm outward 1055, all at the end-of-line keep-out of those stripes.
# The macro moves a site at a time (east, or west with a negative step), 6 nm against the tracks, until it fits.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [lrange [$m5_grid getGridX] 0 1] m5_first m5_second
set m5_pitch [expr {$m5_second - $m5_first}]
proc pins_on_track {inst} {
    set body [$inst getBBox]
    set middle [expr {([$body xMin] + [$body xMax]) / 2.0}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set track [expr {$::m5_first + round(($centre - $::m5_first) / $::m5_pitch) * $::m5_pitch}]
        set inward [expr {$centre < $middle ? $track - $centre : $centre - $track}]
        return [expr {$inward >= [dbu 0.002] && $inward <= [dbu 0.008]}]
    }
    return 1
}
proc place_at {inst x y orient {direction 1}} {
    $inst setOrient $orient
    for {set step 0} {$step < 32} {incr step} {
        $inst setLocation [dbu $x] [dbu $y]
        if {[pins_on_track $inst]} break
        set x [expr {$x + $direction * $::site_width}]
    }
    if {![pins_on_track $inst]} {
        error "floorplan: no place near x = $x um puts the pins of [$inst getName] on M5 tracks"
    }
    $inst setPlacementStatus FIRM
    return $x
}
proc site_up {x} { expr {$::core_x0 + [snap_up [expr {$x - $::core_x0}] $::site_width]} }
proc site_down {x} { expr {$::core_x0 + [snap_down [expr {$x - $::core_x0}] $::site_width]} }

# North row from the west edge: posted ways in facing pairs, then the unexpected pair back to back with the
# last way. A lone last way faces west across a channel against the back of the pair before it, so that its
# compare stands beside the pair's, next to the first-hit select. Each entry: macro, orientation, space before.
set north_row {}
foreach {west east} $posted_ways {
    if {$east eq ""} {
        lappend north_row [list $west R0 $ram_channel]
        continue
    }
    lappend north_row [list $west MY $ram_pair_gap] [list $east R0 $ram_channel]
}
lassign $unexpected_ways unexpected_west unexpected_east
lappend north_row [list $unexpected_west MY $ram_pair_gap] [list $unexpected_east R0 $ram_channel]

set north_y [expr {$core_y0 + $north_offset}]
set x $core_x0
foreach entry $north_row {
    lassign $entry inst orient space
    if {$x > $core_x0} { set x [site_up [expr {$x + $space}]] }
    set x [place_at $inst $x $north_y $orient]
    set x [site_up [expr {$x + $ram_width}]]
}
set north_row_end $x

# East column, flush with the east edge: the resume pair at the top, the staging pairs at the bottom.
# Pairs are laid from the east edge westwards; each returns the x of its west edge.
proc place_pairs_from_east {macros y} {
    set x [site_down [expr {$::core_x1 - $::regfile_width}]]
    foreach {east west} [lreverse $macros] {
        set x [place_at $east $x $y R0 -1]
        set x [site_down [expr {$x - $::regfile_channel - $::regfile_width}]]
        set x [place_at $west $x $y MY -1]
        set column_west $x
        set x [site_down [expr {$x - $::regfile_pair_gap - $::regfile_width}]]
    }
    return $column_west
}
set resume_y [expr {$core_y0 + [snap_down [expr {$core_y1 - $regfile_height - $core_y0}] $grid_step]}]
set resume_x [place_pairs_from_east $resume_macros $resume_y]
set staging_x [place_pairs_from_east $staging_macros $core_y0]
set column_x [expr {min($resume_x, $staging_x)}]
if {$column_x - $north_row_end < $column_gap} {
    error "floorplan: the east column at $column_x um leaves less than $column_gap um after the north row ($north_row_end um)"
}
puts [format "floorplan: north row ends at %.2f um, east column starts at %.2f um, core edge %.2f um" \
    $north_row_end $column_x $core_x1]

# PIN CHANNELS
# The channel between two facing register-file macros carries the wires of both pin edges; filled with logic it
# left the router no way into the pins, so the placer keeps logic out (repair buffers may still stand there)
foreach {west east} [concat $resume_macros $staging_macros] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set channel [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $channel setSoft
}

# Every macro inside the core, on the site and row grid, with its pins on M4 tracks, and apart from the others
set core [$block getCoreArea]
set placed_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [microns [expr {[$box xMin] - [$core xMin]}]]
    set y [microns [expr {[$box yMin] - [$core yMin]}]]
    set faults {}
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    if {abs($x / $site_width - round($x / $site_width)) > 1e-6 || abs($y / $row_height - round($y / $row_height)) > 1e-6} {
        lappend faults "off the placement grid"
    }
    if {[$box yMin] % [dbu 0.048] != 0} {
        lappend faults "pins off the M4 tracks"
    }
    foreach other $placed_boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend faults "overlapping another macro"
        }
    }
    if {[llength $faults]} {
        error "floorplan: macro [$inst getName] is [join $faults {, }]"
    }
    lappend placed_boxes $box
}

# ROWS AND TAPS
# The kit's tap distance, read from its own tap script
set channel [open $platform/openRoad/tapcell.tcl]
regexp -- {-distance\s+([0-9.]+)} [read $channel] -> tap_distance
close $channel
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# West below the north row, east between the resume and staging macros, posted descriptors over channel C,
# the rest on the south edge away from the staging macros; clocks at fixed places on the south edge
proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
        }
    }
    lsort -dictionary -unique $found
}
proc interval {low high} { format "%.3f-%.3f" $low $high }
set north_bottom [expr {$north_y - $macro_halo - 2.0}]
set west_split [expr {$core_y0 + 0.45 * ($north_bottom - $core_y0)}]
set_io_pin_constraint -region left:[interval [expr {$west_split + 0.5}] $north_bottom] \
    -group -order -pin_names [ports_like {hdr_valid hdr_ready hdr_dec_* hdr_data*}]
set_io_pin_constraint -region left:[interval [expr {$core_y0 + 1.0}] [expr {$west_split - 0.5}]] \
    -group -order -pin_names [ports_like {pl_valid pl_ready pl_last pl_err pl_keep* pl_data*}]

# Responses under the resume pair, DMA above the staging pairs, each with its share of the edge
set response_ports [ports_like {rsp_valid rsp_ready rsp_data*}]
set dma_ports [ports_like {dma_tvalid dma_tready dma_tlast dma_tkeep* dma_tuser* dma_tdata*}]
set east_low [expr {$core_y0 + $regfile_height + $macro_halo + 1.0}]
set east_high [expr {$resume_y - $macro_halo - 1.0}]
set east_split [expr {$east_low + ($east_high - $east_low) * [llength $dma_ports] \
    / ([llength $dma_ports] + [llength $response_ports])}]
set_io_pin_constraint -region right:[interval [expr {$east_split + 0.5}] $east_high] \
    -group -order -pin_names $response_ports
set_io_pin_constraint -region right:[interval $east_low [expr {$east_split - 0.5}]] \
    -group -order -pin_names $dma_ports

set channel_c_x0 [microns [[[lindex $unexpected_ways 0] getBBox] xMax]]
set channel_c_x1 [microns [[[lindex $unexpected_ways 1] getBBox] xMin]]
set_io_pin_constraint -region top:[interval [expr {$channel_c_x0 + 0.5}] [expr {$channel_c_x1 - 0.5}]] \
    -group -order -pin_names [ports_like {post_valid post_ready post_data*}]

set south_x1 [expr {$column_x - 2.0}]
set_io_pin_constraint -region bottom:[interval [expr {$core_x0 + 2.0}] [expr {0.45 * $south_x1}]] \
    -group -order -pin_names [ports_like {ahb_*}]
# Scan ports in chain order, each chain's input beside its output
set scan_ports scan_en
for {set chain 0} {$chain < $core_chains + $fab_chains} {incr chain} {
    lappend scan_ports scan_in\[$chain\] scan_out\[$chain\]
}
set_io_pin_constraint -region bottom:[interval [expr {0.55 * $south_x1}] $south_x1] -group -order -pin_names $scan_ports
# Clock pins on M5 tracks
set clock_x [expr {[microns $m5_first] + [snap_down [expr {0.5 * $south_x1 - [microns $m5_first]}] [microns $m5_pitch]]}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0.0] -pin_size {0.024 0.240}
place_pin -pin_name fab_clk -layer M5 -location [list [expr {$clock_x - 4.8}] 0.0] -pin_size {0.024 0.240}
set_io_pin_constraint -region bottom:[interval [expr {$clock_x - 12.0}] [expr {$clock_x - 6.0}]] \
    -pin_names [ports_like {core_rst_n fab_rst_n}]
# Horizontal pins on M4 only: with M6 allowed the placer put the DMA bus on M6 for one netlist
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

# POWER GRID
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
# A ground strap at each pin edge of a register-file channel, on the M5 track nearest the edge outside the
# grid's halo. The core pitch alone leaves the nearest ground strap 0.5 to 4 um from a pin edge as the column
# moves, and the macros' leaf buffers there reached ground over that much M2 rail (layout_2_0c: 3.4 um,
# 12.3 mV at clkbuf_macro_5). A core ground strap already that near is kept, and the strap moves inward by
# tracks clear of a core power strap.
proc m5_track {x} {
    expr {[microns $::m5_first] + round(($x - [microns $::m5_first]) / [microns $::m5_pitch]) * [microns $::m5_pitch]}
}
proc core_strap_near {x net reach} {
    set first [expr {$::core_x0 + $::m5_strap_offset + ($net eq "VSS" ? $::m5_strap_width + $::m5_strap_spacing : 0.0)}]
    set nearest [expr {$first + round(($x - $first) / $::m5_strap_pitch) * $::m5_strap_pitch}]
    expr {abs($nearest - $x) < $reach}
}
set clear [expr {$m5_strap_width + $m5_strap_spacing}]
set channel_straps {}
foreach {west east} [concat $resume_macros $staging_macros] {
    set reach [expr {$regfile_grid_halo + $m5_strap_width / 2.0 + $channel_strap_clearance}]
    foreach {edge direction} [list [expr {[microns [[$west getBBox] xMax]] + $reach}] 1 \
                                   [expr {[microns [[$east getBBox] xMin]] - $reach}] -1] {
        set x [m5_track $edge]
        if {($x - $edge) * $direction < 0} { set x [expr {$x + $direction * [microns $m5_pitch]}] }
        if {[core_strap_near $x VSS $channel_strap_reach]} continue
        while {[core_strap_near $x VDD [expr {$clear + 1e-6}]]} { set x [expr {$x + $direction * [microns $m5_pitch]}] }
        lappend channel_straps [format %.3f $x]
    }
}
set channel_straps [lsort -real -unique $channel_straps]
foreach x $channel_straps {
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -nets VSS \
        -offset [expr {$x - $core_x0}] -number_of_straps 1
}
puts "floorplan: channel ground straps on M5 at x = [join $channel_straps {, }] um"
# M6 straps lie under the top's M8 straps, at the same pitch and offset from the block's origin
set m6_offset [expr {$vdd_strap_offset - $core_y0}]
set m6_spacing [expr {$vss_strap_offset - $vdd_strap_offset - $m6_strap_width}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_spacing -pitch $strap_pitch \
    -offset $m6_offset -starts_with POWER
set edge_strap_y [expr {$core_y1 - $edge_strap_inset}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $strap_pitch -nets VSS \
    -offset [expr {$edge_strap_y - $core_y0}] -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_master_name -halo $halo
add_pdn_connect -grid rams -layers {M4 M5}
# A register file draws about 6 mW on 8.4 um, where one pair of core straps dropped over 4%: it gets straps of
# its own, clear of both edges, so that its pin edge keeps its M5 tracks
set regfile_halo [lrepeat 4 $regfile_grid_halo]
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfile_master_name -halo $regfile_halo
add_pdn_stripe -grid regfiles -layer M5 -width $regfile_strap_width -spacing $regfile_strap_spacing \
    -pitch $regfile_strap_pitch -offset $regfile_strap_offset -number_of_straps $regfile_strap_count
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
pdngen -dont_add_pins

# SUPPLY LANDINGS
# Short minimum-width M7 shapes on unreserved tracks over each M6 strap; they are the block's supply pins
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set landing_width [microns [$m7 getWidth]]
proc reserved_track {x} {
    set index [expr {round(($x - $::reserved_offset) / $::reserved_pitch)}]
    expr {abs($x - $::reserved_offset - $index * $::reserved_pitch) < 1e-6}
}
proc landing_x {x} {
    set track_pitch [expr {$::reserved_pitch / $::reserved_period}]
    set track [expr {$::reserved_offset + round(($x - $::reserved_offset) / $track_pitch) * $track_pitch}]
    if {[reserved_track $track]} { set track [expr {$track + $track_pitch}] }
    return $track
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    $net setSpecial
    set wire [odb::dbSWire_create $net ROUTED]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
    set straps {}
    foreach existing [$net getSWires] {
        foreach box [$existing getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            lappend straps [list [microns [$box yMin]] [microns [$box yMax]] [microns [$box xMin]] [microns [$box xMax]]]
        }
    }
    set strap_offset [expr {$net_name eq "VDD" ? $vdd_strap_offset : $vss_strap_offset}]
    foreach strap $straps {
        lassign $strap y_low y_high x_low x_high
        set y [expr {($y_low + $y_high) / 2.0}]
        set steps [expr {($y - $strap_offset) / $strap_pitch}]
        if {abs($steps - round($steps)) > 1e-6} {
            if {$net_name eq "VSS" && abs($y - $edge_strap_y) < 1e-3} continue
            error "floorplan: $net_name strap on M6 at y = $y um is not under the top's M8 strap"
        }
        for {set x [expr {$x_low + $landing_pitch / 2.0}]} {$x < $x_high - 1.0} {set x [expr {$x + $pitch}]} {
            set pitch [expr {$x < $column_x - $landing_pitch ? $landing_pitch : $column_landing_pitch}]
            set track [landing_x $x]
            set x1 [dbu [expr {$track - $landing_width / 2.0}]]
            set x2 [dbu [expr {$track + $landing_width / 2.0}]]
            set y1 [dbu [expr {$y - $landing_length / 2.0}]]
            set y2 [dbu [expr {$y + $landing_length / 2.0}]]
            odb::dbSBox_create $wire $m7 $x1 $y1 $x2 $y2 STRIPE
            foreach step {-1 0 1} {
                odb::dbSBox_create $wire $via67 [dbu $track] [dbu [expr {$y + $step * $landing_cut_pitch}]] STRIPE
            }
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m7 $x1 $y1 $x2 $y2
            $pin setPlacementStatus FIRM
        }
    }
}

# RESERVED M7 TRACKS
# A thin routing obstruction on each reserved track over the whole block
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
for {set x $reserved_offset} {$x < [microns [$die xMax]]} {set x [expr {$x + $reserved_pitch}]} {
    set center [dbu $x]
    odb::dbObstruction_create $block $m7 [expr {$center - $half_width}] [$die yMin] [expr {$center + $half_width}] [$die yMax]
}

# CHECKS
check_supply -floorplanning
check_constraints 1

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
write_stage_report 2_floorplan
