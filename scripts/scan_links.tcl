source flow/settings.tcl
source flow/common.tcl

# LAYOUT
# Shift mode on extracted routes, hold at the fast corner
read_corner_views
read_db $::env(SCAN_LINKS_ODB)
set ::clock_tree_built 1
read_sdc constraints/tme_shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# PATHS
# The worst early path into every scan input, with both clock paths, for scripts/scan_links.py
set scan_inputs [get_pins -hierarchical */SI]
if {![llength $scan_inputs]} {
    error "scan links: no scan inputs in $::env(SCAN_LINKS_ODB)"
}
report_checks -path_delay min -scenes fast -to $scan_inputs -format json -group_path_count [llength $scan_inputs] \
    -endpoint_path_count 1 > $::env(SCAN_LINKS_JSON)
