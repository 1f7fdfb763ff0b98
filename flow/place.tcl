# Repair, legalization and timing repair at both corners

set checkpoint $::env(OUT)/3_1_global.odb
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

# Electrical repair
repair_tie_fanout -separation 2 [get_lib_pins */$tie_low_master/L]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_high_master/H]
estimate_parasitics -placement
repair_design -verbose

# Legalization
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Timing repair. The SS corner binds setup and the FF corner binds hold,
# and repair_timing judges each check at every corner of the session.
repair_timing -setup -repair_tns $::env(REPAIR_TNS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
set reports $out/reports
file mkdir $reports
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/place_hold_$corner.rpt
}
set summary [open $reports/place_summary.txt w]
foreach corner $corners {
  puts $summary [format "%-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $summary
set summary_file $reports/place_paths_ss.txt
set summary_corner [lindex $corners 0]
source [file dirname [info script]]/path_summary.tcl
utl::teeStringBegin
report_design_area
set area_file [open $reports/place_area.txt w]
puts -nonewline $area_file [utl::teeStringEnd]
close $area_file
report_cell_usage -verbose -file $reports/place_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $out/3_place.odb
write_def $out/3_place.def
