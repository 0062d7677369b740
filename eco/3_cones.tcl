source flow/settings.tcl
source flow/common.tcl

read_db $::env(ECO_BASE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $report_dir

# Function of a master without drive and flavour; the scan swap made every DFFHQN an SDFH
proc base_function {master_name} {
    if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(p[0-9]+)?)f?_ASAP7_75t_[A-Z]+$} $master_name -> base]} {
        return $master_name
    }
    if {[regexp {^HB[0-9]$} $base]} { return BUF }
    return [string map {SDFH DFFHQN SDFL DFFLQN} $base]
}

proc old_net {references} {
    set block [ord::get_db_block]
    foreach reference $references {
        lassign $reference base name pin
        if {$base eq "port"} {
            set port [$block findBTerm $pin]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
            set net [$port getNet]
            if {![$net isDoNotTouch]} { return $net }
            # The placement holds the net between an input port and its port buffer, so that the buffer stays
            # its only load; a new cone reads the buffer's output, which the synthesis netlist does not have
            set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[regexp {^(BUF|HB)[^_]*_ASAP7} [[$buffer getMaster] getName]]} {
                    foreach iterm [$buffer getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
                    }
                }
            }
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [base_function [[$inst getMaster] getName]] ne $base} continue
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "cones: no database net carries the signal of [lindex $references 0] or its equals"
}

proc patch_net {kind value} {
    set block [ord::get_db_block]
    if {$kind eq "old"} {
        set net [old_net $value]
        dict set ::touched [$net getName] 1
        return $net
    }
    set net [$block findNet $value]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $value] }
    dict set ::touched $value 1
    return $net
}

# PATCH
set touched [dict create]
set kept [dict create]
set added {}
set moved {}
set former {}
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    switch [lindex $line 0] {
        cell {
            lassign $line - name master_name
            # The database holds brackets in names escaped, as read_verilog wrote them
            set name [string map {[ \\[ ] \\]} $name]
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "cones: no master $master_name" }
            if {[$block findInst $name] ne "NULL"} { error "cones: $name is in the database already" }
            lappend added [odb::dbInst_create $block $master $name]
        }
        connect {
            lassign $line - name pin kind value
            set iterm [[$block findInst $name] findITerm $pin]
            if {$iterm eq "NULL"} { error "cones: $name has no pin $pin" }
            $iterm connect [patch_net $kind $value]
        }
        keep {
            lassign $line - name
            if {[$block findInst $name] eq "NULL"} { error "cones: kept cell $name is not in the database" }
            dict set kept $name 1
        }
        endpoint {
            lassign $line - name pin kind value
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "cones: no endpoint instance $name" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "cones: $name ([[$inst getMaster] getName]) has no pin $pin" }
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend former $net
                dict set touched [$net getName] 1
            }
            $iterm disconnect
            $iterm connect [patch_net $kind $value]
            lappend moved "$name/$pin"
        }
        default { error "cones: unread line in $::env(ECO_PATCH): $line" }
    }
}
close $channel
if {![llength $moved]} { error "cones: $::env(ECO_PATCH) moves no endpoint" }

# SWEEP
# Gates and buffers that now drive nothing go, back through their inputs, until every cell left has a load.
# Flops, macros, clock gates, taps, fill and the clock network stay whatever they drive.
proc sweepable {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![$master isCore] || [$master getType] ne "CORE"} { return 0 }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $name]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK"} { return 0 }
        if {![$iterm isOutputSignal]} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { return 0 }
        }
    }
    return 1
}

set removed {}
set queue $former
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}]} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach inst $drivers {
        if {![sweepable $inst]} continue
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} continue
            if {[$iterm isOutputSignal]} { lappend outputs $other } else { lappend inputs $other }
        }
        if {[dict exists $kept [$inst getName]]} {
            error "cones: the sweep would remove [$inst getName] of an earlier ECO, whose cone the patch keeps"
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        foreach other $outputs {
            dict unset touched [$other getName]
            odb::dbNet_destroy $other
        }
        foreach other $inputs {
            dict set touched [$other getName] 1
            lappend queue $other
        }
    }
}
# An endpoint's former net that kept no pin at all goes too
foreach net $former {
    if {[catch {$net getName}]} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# SUPPLY
global_connect
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "cones: [$inst getName]/[[$iterm getMTerm] getName] is not tied to the supply"
        }
    }
}

# REPORT
set nets [lsort [dict keys $touched]]
set out [open $build_dir/3_cones_nets.txt w]
puts $out [join $nets \n]
close $out
set out [open $report_dir/3_cones.txt w]
puts $out "endpoints moved [llength $moved]"
foreach pin $moved { puts $out "  $pin" }
puts $out "cells added [llength $added]"
foreach inst $added { puts $out "  [$inst getName] [[$inst getMaster] getName]" }
puts $out "cells removed [llength $removed]"
foreach cell $removed { puts $out "  $cell" }
puts $out "nets touched [llength $nets]"
foreach name $nets { puts $out "  $name" }
close $out
puts "cones: [llength $moved] endpoints moved, [llength $added] cells added, [llength $removed] removed, [llength $nets] nets touched"

write_db $build_dir/3_cones.odb
