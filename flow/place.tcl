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

# With no margin, repair_design takes the far loads of a long net for
# clean, although the STA puts their slew over the limit (33 SE pins of the
# scan_en tree at the top, by up to 34 ps). A 20% margin buffers them. The
# static ports are released meanwhile, because repair_design leaves a net
# held by case analysis as it is.
set slew_margin 20
set static_ports [get_ports [split $::env(STATIC_PORTS)]]
unset_case_analysis $static_ports
repair_design -slew_margin $slew_margin -verbose
set_case_analysis 0 $static_ports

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

# Timing repair clones and rebuffers on the scan_en tree, which has setup
# paths at core_clk, without regard to the slew at its far loads
unset_case_analysis $static_ports
repair_design -slew_margin $slew_margin -verbose
set_case_analysis 0 $static_ports
detailed_placement
check_placement -verbose

# Keep-outs: no cell, tap included, inside a placement blockage
set intruders {}
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
if {[llength $intruders]} {
  error "[llength $intruders] cells in a keep-out after legalization: [lrange $intruders 0 19]"
}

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
