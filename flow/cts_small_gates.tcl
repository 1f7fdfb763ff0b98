# Small gated trees of the tree stage, sourced by flow/cts_top.tcl after the
# tree builder has run (and by tests/cts_small_gates). Needs block.
#
# A clock gate with at most 16 sinks, all within SMALL_GATE_SPAN um of each
# other (width plus height of their box), drives them itself, without the
# tree that the builder gives it (a BUFx12f root and two leaf buffers for the
# steering table's 13 registers a gate), and an ICGx1 is taken to ICGx2.
# The table's 32 gates stand together over their interleaved registers,
# and in top run 15's diagnostic routing the markers there lay between the
# gated roots' nets, the delay buffers' nets and the read multiplexer's.
# A gate whose sinks lie farther apart keeps the builder's tree: no later
# edit of the tree stage or the ECO stage takes up a gate that drives its
# registers over a long wire. In top run 19 the partial placement blockage
# spread each table gate's 13 registers over 72 to 83 um, and the gates,
# left to drive them, gave 99 to 131 ps of clock slew at TT after routing
# against the limit of 60 ps; the largest gate (ICGx8DC) would still give
# 68 ps, and a BUFx16f beside the gate 62 ps. The register bank's gates,
# whose sinks span 8.5 to 15.9 um, drive them themselves.
set small_gate_span [expr {[info exists ::env(SMALL_GATE_SPAN)] ? $::env(SMALL_GATE_SPAN) : 40.0}]
proc tree_below {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [tree_below [$output getNet]] more_buffers more_sinks
          lappend buffers {*}$more_buffers
          lappend sinks {*}$more_sinks
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}
proc sink_span {sinks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set small_gates 0
set small_buffers 0
set spread_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  lassign [tree_below $gclk] buffers sinks
  if {![llength $buffers] || [llength $sinks] > 16} continue
  set span [sink_span $sinks]
  if {$span > $small_gate_span} {
    puts [format "clock gate %s keeps its tree: its %d sinks span %.1f um" [$inst getName] [llength $sinks] $span]
    incr spread_gates
    continue
  }
  set nets {}
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend nets [$iterm getNet] }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gclk
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
    incr small_buffers
  }
  foreach net [lsort -unique $nets] {
    if {$net ne $gclk && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set larger [regsub {^ICGx1_} $master {ICGx2_}]
  if {$larger ne $master} {
    replace_cell [$inst getName] $larger
  }
  incr small_gates
}
puts "clock gates that drive their registers themselves: $small_gates, tree buffers removed: $small_buffers; gates with spread sinks that keep their tree: $spread_gates"
