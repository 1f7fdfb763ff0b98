# Global routing, then repair on the routed estimates

set checkpoint $::env(OUT)/4_cts.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/tree_built.tcl

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(ROUTE_ADJUSTMENT)

set reports $out/reports
file mkdir $reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# Electrical repair, then setup and hold
set static_ports [get_ports [split $::env(STATIC_PORTS)]]
set_placement_padding -global -left 1 -right 1
# Repair can put a wire buffer over a slice, whose nearest free site may lie
# beyond the placer's default reach of 500 sites and 100 rows (27 um):
# the release run's first try stopped there at the top (DPL-0036 on
# wire11432). 60 um reaches a channel or the spine from any point of a slice.
set legal_reach {60 60}
unset_case_analysis $static_ports
repair_design -slew_margin 20 -verbose
set_case_analysis 0 $static_ports
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns $::env(REPAIR_TNS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

set stage grt
source [file dirname [info script]]/stage_reports.tcl

write_db $out/5_1_grt.odb
