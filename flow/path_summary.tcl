# Worst setup paths grouped by the units at their ends, and the Vt mix of the placed level.
# Sourced in a timing session, with summary_file and summary_corner set.

# The netlist is flat, so a pin's unit is the last instance scope (u_*) in
# its cell's name. A macro is a unit of its own.
proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  set slash [string last / $name]
  if {$slash < 0} { return "($::design)" }
  set scopes [split [string range $name 0 [expr {$slash - 1}]] ./]
  set last [expr {[llength $scopes] - 1}]
  if {[string match *_ASAP7_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr last -1
  }
  for {set index $last} {$index >= 0} {incr index -1} {
    if {[string match u_* [lindex $scopes $index]]} break
  }
  if {$index < 0} { return "($::design)" }
  return [regsub -all {\[[0-9]+\]} [join [lrange $scopes 0 $index] .] {[*]}]
}

set summary [open $summary_file w]
set paths [find_timing_paths -path_delay max -scenes $summary_corner -sort_by_slack \
  -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
set groups {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $groups $key]} {
    # Pins come from the endpoint back, clock pins included
    set through {}
    set started 0
    foreach pin [lreverse [[$path path] pins]] {
      if {$pin eq $start} { set started 1 }
      if {!$started} continue
      set unit [unit_of $pin]
      if {[lindex $through end] ne $unit} { lappend through $unit }
    }
    dict set groups $key [list [get_property $path slack] 0 [get_full_name $start] [get_full_name $end] $through]
  }
  dict set groups $key [lreplace [dict get $groups $key] 1 1 [expr {[lindex [dict get $groups $key] 1] + 1}]]
}
puts $summary "Failing endpoints at $summary_corner by start and end unit, worst first"
puts $summary [format "%9s %6s  %s" slack count path]
dict for {key value} $groups {
  lassign $value slack count start end through
  puts $summary [format "%9.1f %6d  %s" $slack $count $key]
  puts $summary [format "%17s %s -> %s" "" $start $end]
  puts $summary [format "%17s through %s" "" [join $through {, }]]
}

# Vt mix of the standard cells
set flavours {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  dict incr flavours $flavour
  incr total
}
puts $summary "\nStandard cells without taps: $total"
dict for {flavour count} $flavours {
  puts $summary [format "  %-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $summary
