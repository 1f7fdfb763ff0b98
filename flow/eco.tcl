# Timing ECO on the routed database, against extracted wires

set checkpoint $::env(OUT)/5_2_route.odb
# The typical corner joins for the clock slew limit, which is judged there
set ::env(CORNERS) "$::env(CORNERS) tt"
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/tree_built.tcl
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# Extracted parasitics of the routed level. ECO_PHASE = extract writes them
# in a session of its own and ends, because extraction drops the router's
# patches from the database, which top run 8 lost that way (22,000 minimum
# area and 23,000 via enclosure markers at sign-off). ECO_PHASE = repair reads
# them into a fresh session.
if {$::env(ECO_PHASE) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/5_3_eco_before.spef
  exit
}
# The global router loads the routed guides and follows the edits, so that
# only the nets that they touch are routed again. The extracted wires make
# the resizer work from global routes as it repairs, and without the
# router's routes loaded first it stopped in the router's callback
# (segmentation fault in GRouteDbCbk, slice run 14).
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/5_3_eco_before.spef
}
set stage eco_before
source [file dirname [info script]]/stage_reports.tcl

# ECO_ROUTE = 0 reports the extracted timing and passes the routed database
# through unchanged, copied rather than written.
if {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)} {
  puts "ECO: skipped (ECO_ROUTE = 0)"
  file copy -force $checkpoint $out/5_3_eco.odb
  file mtime $out/5_3_eco.odb [clock seconds]
  exit
}

# Masters and places, and each net's pins, before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Worst slack on the extracted wires before any edit
set setup_worst [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack -corner $corner -max}]]
set hold_worst [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack -corner $corner -min}]]

# Slew, capacitance and fanout against the extracted wires. In top run 12
# routing made the net from u_slice0/scan_out[0] to its output buffer 46 fF,
# and the buffer's input read 364.7 ps at SS against 320 after the ECO,
# which did not run this repair. A repair that stops on a route loaded from
# the guides (RSZ-0074) is reported and the stage goes on.
if {[catch {repair_design -slew_margin 0 -cap_margin 0 -verbose} message]} {
  puts "ECO: electrical repair stopped ($message)"
}

# Setup, then hold, on the extracted wires of the routed level, which the
# resizer re-estimates on each net that it changes. The repairs come before
# the clock and port edits below, since the resizer refuses to start with
# nets that other commands have changed (EST-0104). The margins stay those
# of the rerouting ECO (setup 10 ps, hold HOLD_MARGIN + 3): slice run 11 lost
# 2.9 ps of setup and 2.3 ps of hold in its second routing.
# A loaded guide that does not join all its net's pins stops the resizer's
# buffering (RSZ-0074 on slice run 14, a tree that reached 1 of 5 pins):
# setup repair then goes on without new buffers.
if {$setup_worst < 10} {
  if {[catch {repair_timing -setup -setup_margin 10 -verbose} message]} {
    puts "ECO: setup repair stopped ($message), repeated without buffering"
    repair_timing -setup -setup_margin 10 -skip_buffering -verbose
  }
}
if {$hold_worst < $::env(HOLD_MARGIN) + 3} {
  repair_timing -hold -hold_margin [expr {$::env(HOLD_MARGIN) + 3}] -verbose
}

# Clock slew at the registers, typical corner. A leaf driver whose sinks
# come within SLEW_TARGET of the limit is upsized one step.
set slew_target [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 57.0}]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set typical [sta::find_scenes tt]
set slow_drivers {}
foreach pin [sta::all_registers -clock_pins] {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $typical max 0 3]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst < $slew_target} continue
  set net [$pin net]
  foreach driver [get_pins -of_objects [get_nets [sta::get_full_name $net]] -filter "direction == output"] {
    dict set slow_drivers [get_full_name [get_cells -of_objects $driver]] \
      [expr {max($worst, [dict exists $slow_drivers [get_full_name [get_cells -of_objects $driver]]] ? \
        [dict get $slow_drivers [get_full_name [get_cells -of_objects $driver]]] : 0)}]
  }
}
# A driver far from its sinks is moved to their centre: in top run 12 the
# leaf buffers of u_cplane_dist's gated clocks stood 50 um west of their
# registers, which had moved to the second channel's foot, and read 62 to
# 97 ps at TT after routing. A driver beside its sinks whose sinks span
# more than 60 um keeps a slow far end, and the part away from the driver
# gets a buffer of its own at its centre. Any other goes one size up.
proc sta_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}
set dbu [$block getDbUnitsPerMicron]
set clock_moves 0
set clock_splits 0
dict for {name slew} $slow_drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set points {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {(([$box xMin] + [$box xMax]) / 2.0) / $dbu}] [expr {(([$box yMin] + [$box yMax]) / 2.0) / $dbu}] $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$inst getBBox]
  set distance [expr {abs((([$box xMin] + [$box xMax]) / 2.0) / $dbu - $cx) + abs((([$box yMin] + [$box yMax]) / 2.0) / $dbu - $cy)}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$distance > 20.0} {
    set width [expr {[[$inst getMaster] getWidth] / 2}]
    set height [expr {[[$inst getMaster] getHeight] / 2}]
    $inst setLocation [expr {round($cx * $dbu) - $width}] [expr {round($cy * $dbu) - $height}]
    $inst setPlacementStatus PLACED
    incr clock_moves
    puts [format "ECO: %s (%s) moved %.1f um to the centre of its %d sinks, clock slew %.1f ps at TT" \
      $name $master $distance [llength $points] $slew]
    continue
  }
  if {$dx + $dy > 60.0 && [llength $points] > 1} {
    set axis [expr {$dx > $dy ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set gap 0.0
    set cut 1
    for {set i 1} {$i < [llength $points]} {incr i} {
      set step [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set cut $i
      }
    }
    set low [lrange $points 0 [expr {$cut - 1}]]
    set high [lrange $points $cut end]
    set at [expr {($axis == 0 ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
    set far [expr {abs($at - [lindex $low 0 $axis]) > abs($at - [lindex $high end $axis]) ? $low : $high}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 0}]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / [llength $far]}]
    incr clock_splits
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
      -load_pins [lmap point $far {sta_pin [lindex $point 2]}] \
      -location [list $x $y] -buffer_name eco_clock_split_$clock_splits -net_name eco_clock_split_${clock_splits}_net
    puts [format "ECO: %s (%s) drives sinks over %.1f um, %d far sinks get eco_clock_split_%d, clock slew %.1f ps at TT" \
      $name $master [expr {$dx + $dy}] [llength $far] $clock_splits $slew]
    continue
  }
  set step [lsearch $clock_buffers $master]
  if {$step < 0 || $step == [llength $clock_buffers] - 1} {
    puts "ECO: $name ($master) drives a clock slew of [format %.1f $slew] ps and has no larger step"
    continue
  }
  set larger [lindex $clock_buffers [expr {$step + 1}]]
  puts "ECO: $name $master -> $larger, clock slew [format %.1f $slew] ps at TT"
  replace_cell $name $larger
}

# Input ports that meet logic with no buffer between. The scan chains are
# stitched after buffer_ports, so a chain's scan_in reaches its first flop
# directly unless hold repair happened to put a buffer there (slice run 11:
# scan_in[0]). Each such port gets a buffer of the input buffers' master
# beside its pin, in front of all its loads.
set port_buffer_master BUFx2_ASAP7_75t_L
set port_buffers 0
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_sources} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} continue
  set box [$bterm getBBox]
  set x [expr {double([$box xCenter]) / [$block getDbUnitsPerMicron]}]
  set y [expr {double([$box yCenter]) / [$block getDbUnitsPerMicron]}]
  set name eco_port_[incr port_buffers]
  insert_buffer -buffer_cell $port_buffer_master -net [$net getName] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  puts "ECO: [$bterm getName] meets logic directly, buffer $name ($port_buffer_master) inserted"
}

# Nothing to mend: the routed database passes through unchanged
set edited 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr edited
  }
}
puts [format "ECO: extracted setup WNS %.1f ps, hold WNS %.1f ps, %d slow clock drivers (%d moved, %d split), %d port buffers, %d instances edited" \
  $setup_worst $hold_worst [dict size $slow_drivers] $clock_moves $clock_splits $port_buffers $edited]
if {$edited == 0} {
  puts "ECO: no edit needed"
  file copy -force $checkpoint $out/5_3_eco.odb
  file mtime $out/5_3_eco.odb [clock seconds]
  exit
}

# Only new, resized and moved cells are legalized: every other cell is
# locked while the placer runs, so that the routing around it stands.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Instances that the edits resized, moved or added, and the wires of every
# net on their pins or whose pins changed (a removed buffer joins two nets),
# which are taken up and routed again
set changed 0
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed instances changed or added, [dict size $touched] nets routed again"

# Routing of the touched nets beside the standing wires
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# The router can stop on a pin of an untouched net that has no access point
# among the new cells (DRT-1231; top run 12's ECO stopped so after 1 h 10 min,
# on u_ingress.g_queue[1].read_pointer_reg/SI and a scan enable pin). The
# wires of those pins' nets are taken up too and the routing is started
# again, up to twice.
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
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set nets [no_access_nets "$text\n$message"]
  if {$attempt == 2 || [dict size $nets] == 0} {
    error "ECO: detailed routing failed: $message"
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: routing stopped on pins without access points; [dict size $nets] more nets taken up: [dict keys $nets]"
}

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
