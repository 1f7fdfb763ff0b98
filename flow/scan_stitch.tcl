# Scan chain stitching by location, after global placement
#
# The level's chains run from scan_in[k] to scan_out[k] for each k in
# SCAN_CHAINS. Flops are ordered by clock tree, then along a serpentine of
# horizontal bands, and the order is cut into chains of equal length. ASAP7
# scan flops have only QN, so every stage inverts.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_ports [split $::env(SCAN_CHAINS)]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock root of a register: walk back from its clock pin through buffers,
# inverters and clock gates to a port or to the first other cell (the clock
# mux of a tree).
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      set iterm [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    } else {
      return [$inst getName]
    }
  }
  error "no clock root found within 64 stages of [[$iterm getInst] getName]"
}

set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $root [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  dict incr roots $root
}
set flop_count [llength $flops]
if {$flop_count < [llength $chain_ports]} {
  error "$flop_count scan flops for [llength $chain_ports] chains"
}

# Serpentine order. The band height balances the jog along a band against
# the climb between bands for the flop density of this core.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set band [expr {max($row_height, sqrt(3.0 * $core_area / $flop_count))}]
set root_order [lsort -command {apply {{a b} {
  expr {[dict get $::roots $b] - [dict get $::roots $a]}
}}} [dict keys $roots]]
set keyed {}
foreach flop $flops {
  lassign $flop inst root x y
  set row [expr {int($y / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list [lsearch $root_order $root] $row $along $inst $root]
}
set ordered [lsort -real -index 2 $keyed]
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# Chain ends. Scan outputs are tied low in the RTL, and that driver goes.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set scan_tie_net [$block findNet scan_si_tie_low]
if {$scan_tie_net ne "NULL"} {
  $scan_tie_net setDoNotTouch 0
}
set chain_count [llength $chain_ports]
set report [open $out/scan_chains.txt w]
puts $report [format "%-6s %6s %8s  %-40s %s" chain length lockups first last]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set members [lrange $ordered $start [expr {$end - 1}]]
  set start $end
  set port [lindex $chain_ports $chain]

  set previous_net [port_net scan_in\[$port\]]
  set previous_root ""
  set previous_clock ""
  set lockups 0
  foreach member $members {
    lassign $member rank row along inst root
    if {$previous_root ne "" && $root ne $previous_root} {
      # A lockup latch holds the data for half a cycle where the chain
      # crosses from one clock tree to another.
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_${port}_$lockups]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      set previous_net [odb::dbNet_create $block scan_lockup_${port}_${lockups}_q]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_root $root
    set previous_clock [[$inst findITerm CLK] getNet]
  }

  # Synthesis ties the output low, directly or through a buffer
  set out_net [port_net scan_out\[$port\]]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set source [net_driver [[$driver findITerm A] getNet]]
      if {$source eq "" || ![regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
        error "scan_out\[$port\] is driven through [$driver getName] by logic, not by a tie"
      }
      odb::dbInst_destroy $driver
    } elseif {[regexp {^TIE} $master]} {
      $iterm disconnect
    } else {
      error "scan_out\[$port\] is driven by [$driver getName], not by a tie"
    }
  }
  set last [lindex $members end 3]
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] scan_out_buffer_$port]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  puts $report [format "%-6s %6d %8d  %-40s %s" $port [llength $members] $lockups \
    [[lindex $members 0 3] getName] [$last getName]]
}
close $report

# Ties left without loads
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

puts "Scan stitching: $flop_count flops in $chain_count chains, see $out/scan_chains.txt"
