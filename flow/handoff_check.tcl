# One mode and corner of a level, timed in sta from the hand-off files alone

source [file dirname [info script]]/platform.tcl
# Kit library warnings that repeat at every read
suppress_msg 1111 1212

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_ROOT)

foreach lib [corner_libs [string toupper $corner]] {
  read_liberty $lib
}
# A block comes in as its own hand-off view, as the chip team reads it
foreach block [split $::env(BLOCKS)] {
  read_liberty $handoff/$block/${block}_$corner.lib
}
read_verilog $handoff/$level/$level.v
link_design $level
read_spef $handoff/$level/${level}_$corner.spef
read_sdc $handoff/$level/${level}_$mode.sdc

puts [format "%-10s %-8s %-3s setup %9.1f ps  hold %9.1f ps" $level $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Clock latency at each reference register of the port budgets, as the chip's
# clock tree must meet it: the rising edge's arrival at the register's clock
# pin, early and late, with the propagated clock of the hand-off files. A
# budget whose reference pin is not found fails the check.
set sdc_file [open $handoff/$level/${level}_$mode.sdc]
set references {}
foreach line [split [read $sdc_file] "\n"] {
  # A name in braces may hold brackets (a bus bit); a bare one holds none
  set name {(?:\{([^\}]+)\}|([^\]\s\{\}]+))}
  if {[regexp -- "-clock \\\[get_clocks $name\\\].*-reference_pin \\\[get_pins $name\\\]" $line \
         -> clock_braced clock_bare pin_braced pin_bare]} {
    dict set references "$clock_braced$clock_bare $pin_braced$pin_bare" 1
  } elseif {[string match "*-reference_pin*" $line]} {
    error "unparsed reference pin: $line"
  }
}
close $sdc_file
foreach key [dict keys $references] {
  lassign $key clock pin
  set object [get_pins $pin]
  if {![llength $object]} { error "reference pin $pin of $clock not found" }
  puts [format "%-10s %-8s %-3s latency %-10s early %7.1f ps  late %7.1f ps  %s" $level $mode $corner $clock \
    [get_property $object arrival_min_rise] [get_property $object arrival_max_rise] $pin]
}
