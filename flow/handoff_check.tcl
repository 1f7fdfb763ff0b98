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
