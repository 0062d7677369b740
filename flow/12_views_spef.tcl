source flow/settings.tcl
source flow/common.tcl

set views_dir $build_dir/views
file mkdir $views_dir
read_views
read_db $build_dir/10_eco.odb

# The kit's setRC.tcl also gives the database its via resistances, which the extraction reads
source $platform/setRC.tcl

# The kit's rules hold one model, so the three corners get the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $views_dir/${top}_$corner.spef
}
