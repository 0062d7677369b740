source flow/settings.tcl
source flow/common.tcl

# The constraints are read after the swap, since they name pins of the flops that are made anew
read_views
read_db $build_dir/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SWAP
# The twin has two more pins, so each flop is made anew under its own name, with D, CLK and QN as before
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        lappend missing [[$inst getMaster] getName]
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $missing]} {
    error "scan swap: no scan twin for [lsort -unique $missing]"
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of its own clock gates low; scan_en must open them in shift
set moved 0
set freed {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$net ne "NULL"} { lappend freed $net }
    incr moved
}
# Tie cells that now drive nothing go
foreach net [lsort -unique $freed] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
    foreach driver $drivers { odb::dbInst_destroy $driver }
}
set open_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
        lappend open_gates [$inst getName]
    }
}
if {[llength $open_gates]} {
    error "scan swap: [llength $open_gates] clock gates without scan_en on SE, such as [lrange $open_gates 0 4]"
}
puts "scan swap: $moved clock gate test enables moved to scan_en"
global_connect

# Every flop and latch must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain]} {
    error "scan swap: [llength $plain] flops or latches left without a scan twin, such as [lrange $plain 0 4]"
}
puts "scan swap: $swapped flops swapped"
read_constraints

check_constraints 1
write_db $build_dir/3_scan_swap.odb
write_stage_report 3_scan_swap
