# Detailed routing of the closing ECO, sourced by flow/eco_close.tcl: in the
# edit phase after the incremental global routing, and in the route phase
# from the placed database that the edit phase wrote. It follows the ECO
# stage's routing (flow/eco_route.tcl) with the closing stage's files: the
# placed and globally routed database is written first; a stop on pins
# without access points (DRT-1231) lists their nets in
# 5_5_close_access.txt, and make routes again in a fresh session with those
# nets' wires taken up too, up to twice. A routing that ends with
# violations stops the stage.
proc close_access_nets {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "close: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "close: no net on $pin"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return $nets
}
if {$::env(CLOSE_PHASE) eq "route"} {
  set listing [open $out/5_5_close_access.txt]
  set names [lsort -unique [split [string trim [read $listing]] \n]]
  close $listing
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "close: no net $name, listed in 5_5_close_access.txt"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "close: fresh routing session, [llength $names] nets without access points taken up: $names"
} else {
  file delete $out/5_5_close_access.txt
  write_db $out/5_5_close_placed.odb
}
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/close_drc.rpt -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set nets [close_access_nets "$text\n$message"]
  if {[dict size $nets] == 0} {
    error "close: detailed routing failed: $message"
  }
  set listing [open $out/5_5_close_access.txt a]
  foreach name [dict keys $nets] {
    puts $listing $name
  }
  close $listing
  close [open $out/5_5_close_retry w]
  error "close: routing stopped on pins without access points; [dict size $nets] nets listed in 5_5_close_access.txt for a fresh session: [dict keys $nets]"
}
set violations [regexp -all -inline {Number of violations = (\d+)} $text]
if {[llength $violations] == 0} {
  error "close: no violation count in the router's output"
}
set remaining [lindex $violations end]
if {$remaining > 0} {
  error "close: detailed routing ended with $remaining violations"
}
write_db $out/5_5_close.odb
