# Abstract and timing views of a routed level, one corner a session

set corner $::env(VIEW_CORNER)
set ::env(CORNERS) $corner
# VIEW_STAGE = 4_cts gives early views, with estimated wires, so that the
# top can be placed before the level is routed
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set checkpoint $::env(OUT)/$stage.odb
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(OUT)}]

# The top drives every port itself, so the views leave the SDC's input
# driver out. Counted in, it would add the buffer's delay to every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/tree_built.tcl
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

if {$stage eq "6_final"} {
  read_spef $out/6_final.spef
} else {
  estimate_parasitics -placement
}
file mkdir $view_dir
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

if {$corner eq [lindex [split $::env(ALL_CORNERS)] 0]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
