# Detailed routing of the ECO stage, sourced by flow/eco.tcl: in the repair
# phase after the edits and the incremental global routing, and in the route
# phase from the placed database that the repair phase wrote

# The router can stop on a pin of an untouched net that has no access point
# among the new cells (DRT-1231; top run 12's ECO stopped so after 1 h 10 min,
# on u_ingress.g_queue[1].read_pointer_reg/SI and a scan enable pin). The
# placed and globally routed database is written before the routing; on
# such a stop the nets of those pins are listed in 5_3_eco_access.txt and
# the stage ends, and make routes again from that database in a fresh
# session (ECO_PHASE = route) with those nets' wires taken up too, up to
# twice. The release run retried in the same session, and its third try
# stood at 3,261 violations from its fifth iteration to its 64th.
proc no_access_nets {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: no net on $pin"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return $nets
}
proc eco_detailed_route {reports out} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    set nets [no_access_nets "$text\n$message"]
    if {[dict size $nets] == 0} {
      error "ECO: detailed routing failed: $message"
    }
    set listing [open $out/5_3_eco_access.txt a]
    foreach name [dict keys $nets] {
      puts $listing $name
    }
    close $listing
    close [open $out/5_3_eco_retry w]
    error "ECO: routing stopped on pins without access points; [dict size $nets] nets listed in 5_3_eco_access.txt for a fresh session: [dict keys $nets]"
  }
  return $text
}
if {$::env(ECO_PHASE) eq "route"} {
  set listing [open $out/5_3_eco_access.txt]
  set names [lsort -unique [split [string trim [read $listing]] \n]]
  close $listing
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: no net $name, listed in 5_3_eco_access.txt"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: fresh routing session, [llength $names] nets without access points taken up: $names"
} else {
  file delete $out/5_3_eco_access.txt
  write_db $out/5_3_eco_placed.odb
}
set text [eco_detailed_route $reports $out]

# A routing that ends with violations stops the stage. In the release run
# the third try after two DRT-1231 stops, in the same session, stood at
# 3,261 violations from its fifth iteration to its 64th and ended so.
set violations [regexp -all -inline {Number of violations = (\d+)} $text]
if {[llength $violations] == 0} {
  error "ECO: no violation count in the router's output"
}
set remaining [lindex $violations end]
if {$remaining > 0} {
  error "ECO: detailed routing ended with $remaining violations"
}

write_db $out/5_3_eco.odb
