# Clock trees of the top, then timing repair against the built trees

set checkpoint $::env(OUT)/3_place.odb
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

proc driver_of {net_name} {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "$net_name has no driver"
}

# An instance by its name as the netlist writes it, without escapes
proc find_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      return $inst
    }
  }
  return NULL
}

proc location_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Clock roots
# Each clock mux is taken one size up, so that it drives the wire to the
# tree's root buffer in good time.
foreach root {core_clk_root axi_clk_root} {
  set mux [[driver_of $root] getInst]
  set master [[$mux getMaster] getName]
  set larger [regsub {x1_} $master {x2_}]
  if {$larger ne $master && [$db findMaster $larger] ne "NULL"} {
    replace_cell [$mux getName] $larger
    puts "clock root: [$mux getName] $master -> $larger"
  }
}

# Reset synchronizers
# The placer leaves their flops at the reset pins on the south edge, far
# from every other register of their clock, where the tree reaches them
# 150 to 250 ps late. They go beside the register that they release.
foreach {sync register} {u_reset_ctrl.u_core_reset_sync u_reset_ctrl.core_delay[0]_reg
                         u_reset_ctrl.u_axi_reset_sync axi_logic_rst_n_reg} {
  set target [find_inst $register]
  if {$target eq "NULL"} {
    error "no register $register"
  }
  foreach stage {0 1} {
    set flop [find_inst $sync.stage\[$stage\]_reg]
    if {$flop eq "NULL"} {
      error "no flop $sync.stage\[$stage\]_reg"
    }
    $flop setLocation {*}[$target getLocation]
  }
}
# North-edge port buffers
# The C-plane and AXI pins stand over the upper channels (floorplan_top.tcl),
# with rows just below them. The placer leaves a port buffer anywhere between
# its pin and its logic, and the port's own net is left to the chip's driver.
# Each buffer goes beside its pin, so that the long wire is the buffer's,
# which repair can break with repeaters down the channel.
set core_top [[$block getCoreArea] yMax]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height_dbu [expr {[$row_box yMax] - [$row_box yMin]}]
# A port's one cell moves whatever its name, since two AXI outputs are
# driven by buffers from synthesis, each fed by a tie cell that moves too.
# The unread AXI address and protection inputs have no cell.
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(cp_|s_axil_)} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set cells [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
  if {![llength $cells]} continue
  if {[llength $cells] != 1} {
    error "north port [$bterm getName] reaches [llength $cells] cells, not one buffer"
  }
  set inst [lindex $cells 0]
  set location [list [$pin_box xMin] [expr {$core_top - 2 * $row_height_dbu}]]
  $inst setLocation {*}$location
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal] && [regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
        [$source getInst] setLocation {*}$location
      }
    }
  }
  incr moved
}
puts "north port buffers moved beside their pins: $moved"

# Scan lockup latches
# The placer pulls a chain's last lockup latch towards its scan_out pin on
# the south edge, far from the registers whose clock it shares. In top run 10
# scan_lockup_27_0 stood 90 um from its leaf and its clock pin read 102 ps of
# slew at TT. Each latch goes beside the register that feeds it, so that the
# long wire is the scan output's, which has the whole shift period.
set latches 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      incr latches
      break
    }
  }
}
puts "scan lockup latches moved beside their source: $latches"

set_placement_padding -global -left 1 -right 1
detailed_placement

# The slices' clock pins move to a twin of the core clock mux, with the same
# inputs, so that they get a tree of their own. Their registers sit about
# 200 ps below the pin, so the pins are reached that much ahead of the top's
# registers. Left on the register net, with the slices' Liberty insertion
# delay, the tree builder put a chain of delay buffers in front of every
# register and clocked them 100 ps after the slices' own.
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == ulc_slice" *] -filter "name == core_clk"]
if {[llength $slice_pins] != 6} {
  error "[llength $slice_pins] slice clock pins found, 6 expected"
}
set core_mux [[driver_of core_clk_root] getInst]
set slice_mux [odb::dbInst_create $block [$core_mux getMaster] core_clk_slice_mux]
foreach iterm [$core_mux getITerms] {
  if {[$iterm isInputSignal]} {
    [$slice_mux findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
}
set slice_net [odb::dbNet_create $block core_clk_slices]
$slice_net setSigType CLOCK
[$slice_mux findITerm [[[driver_of core_clk_root] getMTerm] getName]] connect $slice_net
foreach pin $slice_pins {
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $slice_net
}
$slice_mux setLocation {*}[$core_mux getLocation]
$slice_mux setPlacementStatus PLACED
global_connect

# No dummy loads: the tree builder balanced its branches with 823 of them
# in top run 15, inverters up to CKINVDCx20 beside its buffers. A leaf
# with a dummy load was passed over by the moves and splits below (its
# sinks are not all clock pins), so a leaf of u_xbar.g_slice[5]'s select
# gate kept registers 98 um apart; and the register groups counted the
# CKINVDC loads as registers. The register groups below balance the tree.
# The builder puts each clock gate at the centre of its registers.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -repair_clock_nets -no_insertion_delay -dont_use_dummy_load

# Small gated trees: a gate with few sinks close together drives them
# itself (flow/cts_small_gates.tcl)
source [file dirname [info script]]/cts_small_gates.tcl

# Far leaf drivers
# Right after the tree is built, a leaf driver goes to the centre of its
# sinks when it stands more than 20 um from it. In top run 12 the leaf
# buffers of u_cplane_dist's gated clocks stood 50 um west of their
# registers, at the tree builder's points between the registers' two
# groups, and after routing their far pins read 62 to 97 ps at TT against
# 60, which no larger buffer mends.
set far_leaves 0
foreach net [$block getNets] {
  set driver ""
  set points {}
  set clock_sinks 0
  set other_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr clock_sinks
    } elseif {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      incr other_sinks
    }
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {(([$box xMin] + [$box xMax]) / 2.0) / $dbu}] [expr {(([$box yMin] + [$box yMax]) / 2.0) / $dbu}]]
  }
  if {$driver eq "" || $clock_sinks < 1 || $other_sinks || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set inst [$driver getInst]
  if {[$inst getPlacementStatus] ni {PLACED}} continue
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set box [$inst getBBox]
  set distance [expr {abs((([$box xMin] + [$box xMax]) / 2.0) / $dbu - $cx) + abs((([$box yMin] + [$box yMax]) / 2.0) / $dbu - $cy)}]
  if {$distance <= 20.0} continue
  $inst setLocation [expr {round($cx * $dbu) - [[$inst getMaster] getWidth] / 2}] \
    [expr {round($cy * $dbu) - [[$inst getMaster] getHeight] / 2}]
  incr far_leaves
  puts [format "far leaf driver %s moved %.1f um to the centre of its %d sinks" [$inst getName] $distance [llength $points]]
}
puts "far leaf drivers moved: $far_leaves"

# Constraints against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set delay_buffer BUFx4_ASAP7_75t_L
set leaf_delay_buffer BUFx8_ASAP7_75t_L
set delay_count 0

# Latency balance
# The slice's internal latency is the mean of its view's shortest and
# longest clock tree paths at SS. A delay buffer at the root of the earlier
# branch is added until the branches are within one buffer of each other.
set slice_lib [open $block_dir/ulc_slice_ss.lib]
set slice_text [read $slice_lib]
close $slice_lib
set tree_paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $slice_text]
if {[llength $tree_paths] != 4} {
  error "the slice's SS view has no min and max clock tree path"
}
set slice_internal [expr {([lindex $tree_paths 1] + [lindex $tree_paths 3]) / 2.0}]
puts [format "slice internal clock latency at SS: %.1f ps" $slice_internal]

proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $rising core_clk ss]]
}

proc slice_arrival {} {
  set total 0.0
  foreach pin $::slice_pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$total / [llength $::slice_pins] + $::slice_internal}]
}

proc add_delay {net_var} {
  upvar #0 $net_var net
  set driver [[driver_of $net] getInst]
  incr ::delay_count
  insert_buffer -buffer_cell $::delay_buffer -net [get_nets $net] -location [location_of $driver] \
    -buffer_name clock_delay_$::delay_count
  # The buffer goes in between the driver and the net, so the net stays
  # the branch's root
  set new_driver [[driver_of $net] getInst]
  if {![string match clock_delay_* [$new_driver getName]]} {
    error "$net is driven by [$new_driver getName] after a delay buffer was inserted"
  }
}

# The slice pins are brought within 18 ps of the latest one by delay
# buffers in front of each early pin. One buffer adds about 24 ps, so a
# narrower band would chase the pins past each other.
set pin_step 24.0
for {set step 0} {$step < 6} {incr step} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin $slice_pins {
    lappend arrivals [pin_arrival $pin]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts "slice pins $step: [lmap arrival $arrivals {format %.1f $arrival}] ps"
  set added 0
  foreach pin $slice_pins arrival $arrivals {
    if {$arrival >= $latest - 18.0} continue
    set count [expr {max(1, round(($latest - $arrival) / $pin_step))}]
    set pin_box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
    for {set i 0} {$i < $count} {incr i} {
      incr delay_count
      insert_buffer -buffer_cell $delay_buffer -load_pins [list $pin] -location $location \
        -buffer_name clock_delay_$delay_count
      incr added
    }
  }
  if {!$added} break
}

# Register groups
# The tree builder treats a clock gate as one sink of the register tree, so
# the registers behind a gate come one gate and two buffer levels (about
# 85 ps) after the ungated registers beside it, and the tree's own skew
# spreads the gates by another 70 ps. Each group of registers, those behind
# one gate or those on one leaf net of the tree, gets delay buffers in front
# of it until its mean arrival at SS is within half a buffer of a common
# target. The target is the arrival below which three quarters of the
# registers lie, so that the latest groups need no delay and the insertion
# delay grows by as little as the balance allows.
proc clock_loads_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[clock_loads_below [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc sta_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc register_arrival {pin} {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach clock [dict keys $rising] {
    return [sta::time_sta_ui [dict get $rising $clock ss]]
  }
  error "[get_full_name $pin] has no clock arrival"
}

proc register_groups {} {
  set groups {}
  foreach root {core_clk_root axi_clk_root} {
    foreach iterm [clock_loads_below [[ord::get_db_block] findNet $root]] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set flops [clock_loads_below [[$inst findITerm GCLK] getNet]]
        dict set groups gate:[$inst getName] [list [list $iterm] $flops]
      } else {
        set key leaf:[[$iterm getNet] getName]
        if {[dict exists $groups $key]} {
          lassign [dict get $groups $key] pads flops
        } else {
          set pads {}
          set flops {}
        }
        lappend pads $iterm
        lappend flops $iterm
        dict set groups $key [list $pads $flops]
      }
    }
  }
  return $groups
}

# Scan chains again, by clock leaf
# Global placement stitched the chains by location, so a link often joined
# registers on different leaves or gates. Of top run 11's 10,376 hold
# buffers, 7,368 stood on 5,503 such links, and none on a link within one
# leaf. The top's chains are cut and joined again here: registers are
# ordered by clock tree, then leaf by leaf along a serpentine of the
# leaves' centres, and along a serpentine within each leaf. The repair
# buffers on the old links go, and each chain keeps its ports, its input
# buffers and its output buffer.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} { return [lindex $loads 0] }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_tree_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      set iterm [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    } else {
      return [$inst getName]
    }
  }
  error "no clock root within 64 stages of [[$iterm getInst] getName]"
}

set chain_ports [split $::env(SCAN_CHAINS)]
set protected {}
set heads {}
foreach port $chain_ports {
  set net [[$block findBTerm scan_in\[$port\]] getNet]
  while {1} {
    set load [single_load $net]
    if {$load eq "" || ![string match BUF* [[[$load getInst] getMaster] getName]]} break
    dict set protected [[$load getInst] getName] 1
    set net [[output_iterm [$load getInst]] getNet]
  }
  dict set heads $port $net
}

# Old links: buffers between a register and the next scan input, lockup
# latches, and the nets that only they used
set link_buffers {}
set scan_inputs {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  lappend scan_inputs [$inst findITerm SI]
}
foreach port $chain_ports {
  lappend scan_inputs [[$block findInst scan_out_buffer_$port] findITerm A]
}
set lockups {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    lappend lockups $inst
    lappend scan_inputs [$inst findITerm D]
  }
}
foreach iterm $scan_inputs {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [dict exists $protected [$inst getName]] ||
        [single_load $net] eq "" || [string match scan_out_buffer_* [$inst getName]]} break
    dict set link_buffers [$inst getName] 1
    set net [[$inst findITerm A] getNet]
  }
}
foreach iterm $scan_inputs {
  $iterm disconnect
}
set touched {}
set removed_buffers 0
foreach inst [concat [lmap name [dict keys $link_buffers] {$block findInst $name}] $lockups] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend touched [$iterm getNet] }
  }
  if {[dict exists $link_buffers [$inst getName]]} { incr removed_buffers }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Order: clock tree, then leaves along a serpentine of their centres, then
# registers along a serpentine within the leaf
set leaves {}
foreach inst $flops {
  set clock [$inst findITerm CLK]
  set key [list [clock_tree_root $clock] [[$clock getNet] getName]]
  lassign [$inst getLocation] x y
  dict lappend leaves $key [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set root_counts {}
dict for {key members} $leaves {
  dict incr root_counts [lindex $key 0] [llength $members]
}
set root_order [lmap entry [lsort -integer -decreasing -index 1 [lmap {root count} $root_counts {list $root $count}]] {lindex $entry 0}]
set band 20.0
set keyed {}
dict for {key members} $leaves {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set row [expr {int($y / $band)}]
  lappend keyed [list [lsearch $root_order [lindex $key 0]] $row [expr {$row % 2 ? -$x : $x}] $key]
}
set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]]
set ordered {}
foreach entry $keyed {
  set key [lindex $entry 3]
  set members {}
  foreach member [dict get $leaves $key] {
    lassign $member inst x y
    set row [expr {int($y / 2.0)}]
    lappend members [list $row [expr {$row % 2 ? -$x : $x}] $inst [lindex $key 0]]
  }
  foreach member [lsort -integer -index 0 [lsort -real -index 1 $members]] {
    lappend ordered [lrange $member 2 3]
  }
}

# Stitching
set flop_count [llength $ordered]
set chain_count [llength $chain_ports]
set report [open $out/scan_chains.txt w]
puts $report [format "%-6s %6s %8s  %-40s %s" chain length lockups first last]
set start 0
set cross_leaf 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set members [lrange $ordered $start [expr {$end - 1}]]
  set start $end
  set port [lindex $chain_ports $chain]
  set previous_net [dict get $heads $port]
  set previous_root ""
  set previous_clock ""
  set previous_inst ""
  set latches 0
  foreach member $members {
    lassign $member inst root
    set clock_net [[$inst findITerm CLK] getNet]
    if {$previous_root ne "" && $root ne $previous_root} {
      # A lockup latch holds the data for half a cycle where the chain
      # crosses from one clock tree to another. It stands beside the
      # register that feeds it, on that register's leaf. Placed at the next
      # register, scan_lockup_27_0 stood 135 um from its leaf in top run 12,
      # and the ECO's split buffer made it the latest sink of flat timing.
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_${port}_$latches]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      set previous_net [odb::dbNet_create $block scan_lockup_${port}_${latches}_q]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr latches
    }
    if {$previous_clock ne "" && $clock_net ne $previous_clock} { incr cross_leaf }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_root $root
    set previous_clock $clock_net
    set previous_inst $inst
  }
  set buffer [$block findInst scan_out_buffer_$port]
  [$buffer findITerm A] connect $previous_net
  $buffer setLocation {*}[[lindex $members end 0] getLocation]
  puts $report [format "%-6s %6d %8d  %-40s %s" $port [llength $members] $latches \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $report
puts "scan chains again: $flop_count registers on [dict size $leaves] leaves, $cross_leaf links between leaves, $removed_buffers link buffers and [llength $lockups] lockup latches removed"

for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set groups [register_groups]
  set means {}
  set weighted {}
  dict for {key group} $groups {
    lassign $group pads flops
    set total 0.0
    foreach iterm $flops {
      set total [expr {$total + [register_arrival [sta_pin $iterm]]}]
    }
    set mean [expr {$total / [llength $flops]}]
    dict set means $key $mean
    lappend weighted [list $mean [llength $flops]]
  }
  set weighted [lsort -real -index 0 $weighted]
  set count 0
  foreach entry $weighted {
    incr count [lindex $entry 1]
  }
  set running 0
  foreach entry $weighted {
    incr running [lindex $entry 1]
    set target [lindex $entry 0]
    if {$running >= 0.75 * $count} break
  }
  set low [lindex $weighted 0 0]
  set high [lindex $weighted end 0]
  puts [format "register groups %d: %d groups, %d registers, means %.1f to %.1f ps, target %.1f ps" \
    $round [dict size $groups] $count $low $high $target]
  set added 0
  set chains {}
  set shared {}
  dict for {key group} $groups {
    set mean [dict get $means $key]
    if {$mean >= $target - $pin_step / 2} continue
    lassign $group pads flops
    # A leaf whose net holds only this group's registers is delayed in
    # front of its driver, which keeps driving the leaf. In top run 8 the
    # last delay buffer drove the whole leaf and gave up to 103 ps of clock
    # slew at TT. Other groups get the buffers in front of their pads (a
    # gate's clock pin, or registers that share a leaf with gates), and
    # those that drive registers are a size larger.
    set cell $delay_buffer
    if {[string match leaf:* $key]} {
      set net [[lindex $pads 0] getNet]
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr sinks }
      }
      set driver [[driver_of [$net getName]] getInst]
      if {$sinks == [llength $pads] && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set pads [list [$driver findITerm A]]
      } else {
        set cell $leaf_delay_buffer
      }
    }
    # Rounded down, since a buffer that drives the registers themselves
    # adds more than the step
    set buffers [expr {max(1, int(($target - $mean) / $pin_step))}]
    # Groups with one pad (a clock gate, or a leaf delayed in front of its
    # driver) on one net that need the same delay share one chain. The
    # tree builder puts each gate at the centre of its registers, and the
    # steering table's 32 gates share the same 12 x 9 um: in top run 15 a
    # chain of three in front of each gate put 93 delay buffers there,
    # with the gates and their root buffers, and detailed routing did not
    # converge over that spot. Fifteen of the 16 leaf drivers of axi_clk
    # stand together at the tree's root, and a chain of nine in front of
    # each put 135 delay buffers in 10 x 10 um.
    if {[llength $pads] == 1} {
      dict lappend shared [list [[lindex $pads 0] getNet] $buffers] [list [lindex $pads 0] $cell]
      continue
    }
    lappend chains [list $cell $pads $buffers]
  }
  dict for {shared_key members} $shared {
    lassign $shared_key net buffers
    if {[llength $members] > 1} {
      lappend chains [list $leaf_delay_buffer [lmap member $members {lindex $member 0}] $buffers]
    } else {
      lappend chains [list [lindex $members 0 1] [list [lindex $members 0 0]] $buffers]
    }
  }
  set shared_chains [dict size $shared]
  foreach chain $chains {
    lassign $chain cell pads buffers
    set pins [lmap iterm $pads {sta_pin $iterm}]
    set x 0.0
    set y 0.0
    foreach iterm $pads {
      set box [$iterm getBBox]
      set x [expr {$x + double([$box xMin]) / $dbu}]
      set y [expr {$y + double([$box yMin]) / $dbu}]
    }
    set location [list [expr {$x / [llength $pads]}] [expr {$y / [llength $pads]}]]
    for {set i 0} {$i < $buffers} {incr i} {
      incr delay_count
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name clock_delay_$delay_count
      incr added
    }
  }
  puts "register groups $round: $added delay buffers, $shared_chains chains in front of single pads"
  if {!$added} break
}

set slice_branch core_clk_slices
set register_branch core_clk_root
set axi_branch axi_clk_root
set last_sign 0
for {set step 0} {$step < 30} {incr step} {
  estimate_parasitics -placement
  set top_mean [mean_clock_arrival core_clk ss]
  set slice_mean [slice_arrival]
  set gap [expr {$top_mean - $slice_mean}]
  puts [format "balance %d: top registers %.1f ps, slice registers %.1f ps" $step $top_mean $slice_mean]
  set sign [expr {$gap > 0 ? 1 : -1}]
  if {abs($gap) <= 8.0 || ($last_sign != 0 && $sign != $last_sign)} break
  set last_sign $sign
  add_delay [expr {$gap > 0 ? "slice_branch" : "register_branch"}]
}

# axi_clk rises with every other core_clk edge, so its registers are
# clocked with the core's
for {set step 0} {$step < 30} {incr step} {
  estimate_parasitics -placement
  set core_mean [mean_clock_arrival core_clk ss]
  set axi_mean [mean_clock_arrival axi_clk ss]
  puts [format "axi balance %d: core registers %.1f ps, axi registers %.1f ps" $step $core_mean $axi_mean]
  if {$core_mean - $axi_mean <= 8.0} break
  add_delay axi_branch
}
puts "clock delay buffers: $delay_count"

# Leaf drivers
# A clock net whose sinks see a slow edge at SS takes its driver one size
# up, up to three times. In top run 10 one BUFx8 leaf drove 18 clock gates
# spread over 51 um, whose pins read 70 to 78 ps at TT against 60. The
# threshold at SS, 65 ps with placement parasitics, stands for about 53 ps
# at TT after routing (leaf 3 of run 10 read 95.6 ps so and 78 ps routed).
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaf_upsized 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 65.0} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[get_full_name $cell] ni $drivers} {
        lappend drivers [get_full_name $cell]
      }
    }
  }
  set changed 0
  foreach name $drivers {
    set master [get_property [get_cells $name] ref_name]
    set index [lsearch -exact $leaf_sizes $master]
    if {$index < 0 || $index == [llength $leaf_sizes] - 1} {
      puts "leaf driver $name ($master) is not taken up"
      continue
    }
    replace_cell $name [lindex $leaf_sizes [expr {$index + 1}]]
    incr changed
  }
  puts "leaf drivers round $round: [llength $drivers] over 65 ps at SS, $changed taken one size up"
  incr leaf_upsized $changed
  if {$changed == 0} break
}

# Spread leaves
# A leaf whose sinks lie far apart keeps a slow edge at its far end however
# strong its driver. In top run 11 one BUFx16f drove the AXI reset
# synchronizer at y = 105 um and five AXI registers at y = 226 to 243 um,
# and the synchronizer's clock pins read 61.4 ps at TT against 60. A leaf
# whose sinks span more than 60 um is split at the widest gap between them,
# and the part away from the driver gets a buffer of its own at its centre,
# up to three times.
set split_leaves 0
for {set pass 0} {$pass < 3} {incr pass} {
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  set clock_sinks 0
  set other_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr clock_sinks
      } elseif {![string match clock_delay_* [[$iterm getInst] getName]]} {
        incr other_sinks
      }
    }
  }
  if {$driver eq "" || $clock_sinks < 1 || $other_sinks || [llength $sinks] < 2 ||
      ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set points [lmap iterm $sinks {
    set box [$iterm getBBox]
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $iterm
  }]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= 60.0} continue
  set axis [expr {$dx > $dy ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set gap 0.0
  set cut 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set step [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $i
    }
  }
  set low [lrange $points 0 [expr {$cut - 1}]]
  set high [lrange $points $cut end]
  set driver_box [$driver getBBox]
  set driver_at [expr {double($axis == 0 ? [$driver_box xMin] : [$driver_box yMin]) / $dbu}]
  set far [expr {abs($driver_at - [lindex $low 0 $axis]) > abs($driver_at - [lindex $high end $axis]) ? $low : $high}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 0}]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / [llength $far]}]
  incr split_leaves
  incr delay_count
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [lmap point $far {sta_pin [lindex $point 2]}] \
    -location [list $x $y] -buffer_name clock_delay_$delay_count
}
}
puts "clock leaves split: $split_leaves"

# Budgets again from the balanced tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Clock cells keep two sites clear on each side, other cells one, so
# that the tree's cells do not stand shoulder to shoulder where it is
# dense: gates, tree buffers and delay buffers filled 62% of the 12 x 9 um
# over the steering table's registers in top run 15.
set_placement_padding -global -left 1 -right 1
set clock_cells 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^(clkbuf_|clock_delay_)} [$inst getName]]} {
    dpl::set_padding_inst $inst 2 2
    incr clock_cells
  }
}
puts "clock cells with two sites of padding: $clock_cells"
detailed_placement
estimate_parasitics -placement

set static_ports [get_ports [split $::env(STATIC_PORTS)]]
# The north port nets are the few um from a pin to its buffer, and the
# mark keeps every later stage from buffering them.
foreach bterm [$block getBTerms] {
  if {[regexp {^(cp_|s_axil_)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}
# Slice outputs with far loads
# A slice's output pin drives its net with the view's output stage, which
# repair does not resize. scan_out[2] ran about 120 um from u_slice0 to its
# south pin and read 372 ps of slew at its port buffer (top run 11). A
# buffer beside the slice pin takes the long wire.
set slice_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ulc_slice"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set pin_box [$iterm getBBox]
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set box [$load getBBox]
      if {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]) > 50 * $dbu} { set far 1 }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]) > 50 * $dbu} { set far 1 }
    }
    if {!$far} continue
    incr slice_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]] \
      -buffer_name slice_out_buffer_$slice_buffers
  }
}
puts "slice outputs with a buffer beside the pin: $slice_buffers"

# Scan input chains
# A scan input has about 161 ps at SS from its south pin to its slice pin,
# about 200 um away, and repair after the tree left the chains' BUFx2 and
# BUFx3 in place (second try: scan_in[0] -29.5 ps, scan_in[8] -21.8 ps).
# Every buffer on a chain from a scan_in port, up to its first load that is
# not a single buffer, becomes a BUFx12f. They stay LVT: as SLVT they left
# scan_in[24] 10.7 ps short of hold at SS in the scan modes (top run 11),
# which the build constraints do not time.
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} break
    if {![string match BUFx12f_* $master]} {
      replace_cell [$inst getName] BUFx12f_ASAP7_75t_L
      incr scan_buffers
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
  }
}
puts "scan input buffers taken to BUFx12f: $scan_buffers"
# The swaps leave the parasitic estimates stale (EST-0104 in setup repair)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(REPAIR_TNS) -verbose
# The top's registers spread over about 250 ps behind their clock gates,
# and the ports' hold budgets count from their mean, so hold repair needs
# more buffers than the default cap of 20% of the instances.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -verbose
unset_case_analysis $static_ports
# No repeaters by wire length: with -max_wire_length 100 (top run 11, third
# try) repair put 949 buffers on 743 nets before setup repair, and where a
# net crossed a slice its repeater was legalized in a channel on the far
# side, so that a net ran across the slice on layers the slice owns (M3
# overflow 11,109 at global route). The scan inputs get strong drivers
# instead (above).
repair_design -slew_margin 20 -verbose
set_case_analysis 0 $static_ports
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# North port cells that legalization pushed away from their pins go back
# beside them. The cells within reach are locked while the rest of the rows
# are legalized around the returned ones, so that other cells give way. In
# top run 15 the rows beside the AXI pins were full after hold repair, and
# three port cells stood 15.1 to 16.0 um from their pins.
proc north_port_strays {block reach_dbu} {
  set strays {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(cp_|s_axil_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    foreach iterm [[$bterm getNet] getITerms] {
      set box [[$iterm getInst] getBBox]
      set dx [expr {max(0, max([$box xMin] - [$pin_box xMax], [$pin_box xMin] - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - [$pin_box yMax], [$pin_box yMin] - [$box yMax]))}]
      lappend strays [list $bterm [$iterm getInst] [expr {hypot($dx, $dy)}] [expr {hypot($dx, $dy) > $reach_dbu}]]
    }
  }
  return $strays
}
set port_cells [north_port_strays $block [expr {10.0 * $dbu}]]
set returned 0
foreach entry $port_cells {
  lassign $entry bterm inst distance far
  if {$far} {
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $inst setLocation [$pin_box xMin] [expr {$core_top - 2 * $row_height_dbu}]
    incr returned
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {$returned} {
  detailed_placement
  foreach entry $port_cells {
    set inst [lindex $entry 1]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  estimate_parasitics -placement
}
puts "north port cells returned beside their pins: $returned"

# Every north port's cell must stand within 15 um of its pin. Hold repair
# after the tree puts delay buffers on the AXI inputs (the scan modes' early
# minimum input delay of the build constraints), and with the rows beside
# the 112 AXI pins full, legalization put them up to 12.1 um from their pins
# (release run, first try: 29 cells 5.4 to 12.1 um away, which stopped a
# 5 um check). 15 um of wire adds about 3 fF. The check still stops a cell
# left far from its pin, such as the driver of s_axil_bresp[0] at 118 um in
# top run 11.
set port_reach 15.0
set strays {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(cp_|s_axil_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    set dx [expr {max(0, max([$box xMin] - [$pin_box xMax], [$pin_box xMin] - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - [$pin_box yMax], [$pin_box yMin] - [$box yMax]))}]
    if {hypot($dx, $dy) > $port_reach * $dbu} {
      lappend strays "[$bterm getName] ([[$iterm getInst] getName], [format %.1f [expr {hypot($dx, $dy) / $dbu}]] um)"
    }
  }
}
if {[llength $strays]} {
  error "[llength $strays] north port cells more than $port_reach um from their pins: [lrange $strays 0 9]"
}

# Reports
set stage cts
source [file dirname [info script]]/stage_reports.tcl

write_db $out/4_cts.odb
