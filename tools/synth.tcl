lassign $argv file_list sdc_file out_dir threads top
if {$top eq ""} { set top tme }
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $threads
file mkdir $out_dir/reports

# LIBRARIES
# RVT first, since the first library sets the units
foreach vt {RVT LVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# CELLS
# Only flops with a scan twin, since the scan swap replaces every flop. The full adder is barred because it
# takes over 200 ps from its sum pin at SS and comes in one size.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* FAx1_* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# SOURCES
set sources {}
set includes {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    regsub {(//|#).*$} $line {} line
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes {*}[split [string trimright $folder +] +]
        continue
    }
    lappend sources $line
}
close $channel
set include_words {}
foreach folder $includes { lappend include_words -include $folder }
read_rtl -top $top {*}$include_words $sources

# REGISTERS
# Keep every register under its own name and polarity, or sign-off's RTL check cannot pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# One kit gate per enable group of 16 bits or more (fewer gates, less area than 4 or 8); its test enable is
# tied low here and moved to scan_en in the scan swap
# An ECO's new registers keep their enable as a multiplexer, since the ECO hangs a new flop on an ungated
# leaf of the built tree and adds no gate
if {[info exists env(SYNTH_UNGATED)] && [llength $env(SYNTH_UNGATED)]} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16 -except $env(SYNTH_UNGATED)
} else {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -effort medium
write_netlist -flat -paths $out_dir/1_synth.v
write_hints $out_dir/1_synth_hints

# REPORTS
report_results > $out_dir/reports/1_synth_results.txt
report_cell_usage -flat > $out_dir/reports/1_synth_cells.txt
report_design_area > $out_dir/reports/1_synth_area.txt
report_estimate -path_count 4 > $out_dir/reports/1_synth_estimate.txt
report_checks -path_count 10 -group_path_count 10 > $out_dir/reports/1_synth_paths.txt
