source flow/settings.tcl
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/6_place.def"}]
set png_file [file normalize [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "doc/images/tme_placed.png"}]]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

# About 800 pixels wide
set width [expr {double([[[ord::get_db_block] getBBox] getDX]) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
# Cells, macros, pins, straps and upper wires; the rails and lowest layers would cover the cells
set hidden {}
foreach layer {M1 M2 M3 V1 V2 V3} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution [expr {$width / 800}] {*}$hidden $png_file
