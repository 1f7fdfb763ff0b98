# Timing ECO on the routed database, against extracted wires

# ECO_PHASE = route starts from the repair phase's placed database (below)
set checkpoint $::env(OUT)/[expr {$::env(ECO_PHASE) eq "route" ? "5_3_eco_placed.odb" : "5_2_route.odb"}]
# The typical corner joins for the clock slew limit, which is judged there
set ::env(CORNERS) "$::env(CORNERS) tt"
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/tree_built.tcl
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# A fresh routing session from the placed and globally routed database of
# the repair phase, with the wires of every net listed in
# 5_3_eco_access.txt taken up (see the routing below)
if {$::env(ECO_PHASE) eq "route"} {
  source [file dirname [info script]]/eco_route.tcl
  exit
}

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

# Clock edits before the repairs (the top), so that the hold and setup
# repairs see the tree as it will be routed. Top run 12's and the release
# run's ECO moved clock drivers after the hold repair, which the release
# run's sign-off then failed on (hold -22.5 ps from slice outputs, with the
# slices clocked up to 40 ps apart).
set clock_first [expr {[info exists ::env(ECO_CLOCK_FIRST)] && $::env(ECO_CLOCK_FIRST)}]
if {$clock_first} {
  source [file dirname [info script]]/eco_clock.tcl
  set setup_worst [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack -corner $corner -max}]]
  set hold_worst [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack -corner $corner -min}]]
  puts [format "ECO: after the clock edits, setup WNS %.1f ps, hold WNS %.1f ps" $setup_worst $hold_worst]
}

# Slew, capacitance and fanout against the extracted wires. In top run 12
# routing made the net from u_slice0/scan_out[0] to its output buffer 46 fF,
# and the buffer's input read 364.7 ps at SS against 320 after the ECO,
# which did not run this repair. A repair that stops on a route loaded from
# the guides (RSZ-0074) is reported and the stage goes on. One that the
# estimator refuses to start (EST-0104) has repaired nothing, and the stage
# stops on it.
proc refused {message} {
  if {[string match *EST-0104* $message]} {
    error "ECO: the resizer refused to start ($message)"
  }
}
if {[catch {repair_design -slew_margin 0 -cap_margin 0 -verbose} message]} {
  refused $message
  puts "ECO: electrical repair stopped ($message)"
}

# Setup, then hold, on the extracted wires of the routed level, which the
# resizer re-estimates on each net that it changes. The resizer refuses to
# start with nets that other commands have changed (EST-0104), so the
# slice's clock edits and the port buffers follow the repairs, and the top's
# clock edits above make the estimate again when they end. The margins stay those
# of the rerouting ECO (setup 10 ps, hold HOLD_MARGIN + 3): slice run 11 lost
# 2.9 ps of setup and 2.3 ps of hold in its second routing.
# A loaded guide that does not join all its net's pins stops the resizer's
# buffering (RSZ-0074 on slice run 14, a tree that reached 1 of 5 pins):
# setup repair then goes on without new buffers.
# Gate cloning splits routed nets too, and a clone from a stopped first
# repair stopped every later one (slice run 15, clone8952), so no repair
# here clones. A repeat that stops as well leaves the rest to the swap and
# closing stages.
if {$setup_worst < 10} {
  if {[catch {repair_timing -setup -setup_margin 10 -skip_gate_cloning -verbose} message]} {
    refused $message
    puts "ECO: setup repair stopped ($message), repeated without buffering"
    if {[catch {repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -verbose} message]} {
      refused $message
      puts "ECO: setup repair stopped again ($message)"
    }
  }
}
# The hold repair can stop on the same error. What it leaves goes to the
# endpoint buffers below.
if {$hold_worst < $::env(HOLD_MARGIN) + 3} {
  if {[catch {repair_timing -hold -hold_margin [expr {$::env(HOLD_MARGIN) + 3}] -verbose} message]} {
    refused $message
    puts "ECO: hold repair stopped ($message), endpoint buffers follow"
  }
}

# Endpoints that the hold repair leaves below zero (RSZ-0064: in the release
# run u_xbar.g_slice[1].spine_data_n[66]_reg/SI stood at -24.9 ps for 400
# iterations) get a hold buffer in front of the endpoint pin, one a round
# for up to four rounds, where the endpoint's setup slack leaves 25 ps.
set hold_master BUFx2_ASAP7_75t_R
set hold_fixes 0
for {set round 0} {$round < 4} {incr round} {
  set fixed 0
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} continue
    set setup [get_property $pin slack_max]
    set name [get_full_name $pin]
    if {$setup eq "" || $setup eq "INF" || $setup < 25.0} {
      puts [format "ECO: hold %.1f ps at %s left: setup slack %s ps" [get_property $path slack] $name $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    incr hold_fixes
    insert_buffer -buffer_cell $hold_master -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name eco_hold_$hold_fixes -net_name eco_hold_${hold_fixes}_net
    puts [format "ECO: hold %.1f ps at %s, setup %.1f ps: hold buffer eco_hold_%d" [get_property $path slack] $name $setup $hold_fixes]
    incr fixed
  }
  if {!$fixed} break
}

# Clock edits after the repairs (the slice)
if {!$clock_first} {
  source [file dirname [info script]]/eco_clock.tcl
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
puts [format "ECO: extracted setup WNS %.1f ps, hold WNS %.1f ps, %d slow clock drivers (%d moved, %d split), %d group delays, %d hold buffers after the repair, %d port buffers, %d instances edited" \
  $setup_worst $hold_worst [dict size $slow_drivers] $clock_moves $clock_splits $group_delays $hold_fixes $port_buffers $edited]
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

# Detailed routing of the touched nets, and the stage's database
source [file dirname [info script]]/eco_route.tcl
