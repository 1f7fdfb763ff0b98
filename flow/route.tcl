# Detailed routing

# ROUTE_RESUME names a snapshot that an earlier routing of this stage wrote
# (below); the routing then goes on from it. The router keeps the wires that
# it finds in the database (incremental routing) and repairs the markers
# left. A resumed routing is not the same run as an uninterrupted one: its
# iteration count starts again at 0, and its result can differ.
set resume [expr {[info exists ::env(ROUTE_RESUME)] ? $::env(ROUTE_RESUME) : ""}]
if {$resume ne ""} {
  if {![file exists $resume]} {
    error "route: no snapshot $resume (ROUTE_RESUME)"
  }
  set checkpoint $resume
} else {
  set checkpoint $::env(OUT)/5_1_grt.odb
}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/tree_built.tcl

set reports $out/reports
file mkdir $reports
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# A database after every optimization iteration (drt_iterN.odb), so that a
# routing stopped part way can go on from its last iteration with
# ROUTE_RESUME. The top's routing takes about four hours.
if {$resume ne ""} {
  set snapshots $out/route_snapshots/after_[file rootname [file tail $resume]]
} else {
  set snapshots $out/route_snapshots/full
}
file delete -force $snapshots
file mkdir $snapshots
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $snapshots

# A marker report after every optimization iteration (route_drc.rpt-N.rpt),
# so that a routing that converges slowly shows where its markers stand
# while it runs. Top run 15's diagnostic routing with the same option
# repeated the stage's counts exactly.
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -save_guide_updates -verbose 1

write_db $out/5_2_route.odb
