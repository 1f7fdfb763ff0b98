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

# A resumed routing can stop on a pin that has no access point beside the
# wires already there (DRT-1231), as the ECO's routing can. The nets of such
# pins are listed in route_resume_access.txt, their wires are taken up in the
# next session, and make starts that session.
set access_list $out/route_resume_access.txt
if {$resume eq ""} {
  file delete $access_list
} elseif {[file exists $access_list]} {
  set listing [open $access_list]
  set names [lsort -unique [split [string trim [read $listing]] \n]]
  close $listing
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "route: no net $name, listed in $access_list"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: [llength $names] nets without access points taken up: $names"
}

# A marker report after every optimization iteration (route_drc.rpt-N.rpt),
# so that a routing that converges slowly shows where its markers stand
# while it runs. Top run 15's diagnostic routing with the same option
# repeated the stage's counts exactly.
if {$resume eq ""} {
  detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
    -save_guide_updates -verbose 1
} else {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
    -save_guide_updates -verbose 1} message]
  set text "[utl::teeStringEnd]\n$message"
  if {$failed} {
    set block [ord::get_db_block]
    set names {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "route: no instance for $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "route: no net on $pin"
      }
      lappend names [[$iterm getNet] getName]
    }
    if {[llength $names] == 0} {
      error "route: detailed routing failed: $message"
    }
    set listing [open $access_list a]
    puts $listing [join $names \n]
    close $listing
    close [open $out/route_resume_retry w]
    error "route: stopped on pins without access points; nets [lsort -unique $names] listed in $access_list"
  }
}

write_db $out/5_2_route.odb
