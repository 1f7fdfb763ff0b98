# Detailed routing

set checkpoint $::env(OUT)/5_1_grt.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/tree_built.tcl

set reports $out/reports
file mkdir $reports
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
# A marker report after every optimization iteration (route_drc.rpt-N.rpt),
# so that a routing that converges slowly shows where its markers stand
# while it runs. Top run 15's diagnostic routing with the same option
# repeated the stage's counts exactly.
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -save_guide_updates -verbose 1

write_db $out/5_2_route.odb
