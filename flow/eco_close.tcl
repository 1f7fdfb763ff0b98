# Closing ECO on the swapped, routed database, judged as sign-off judges:
# one corner a session, each mode's constraints read after the extracted
# wires, so that the port budgets count from the register that sign-off
# takes at that corner (at_mean_arrival chooses it when the constraints are
# read). Top run 13's stages read the constraints before their parasitics
# with SS and FF loaded together and took other registers: its sign-off
# failed setup by 16.3 ps on a port input that the flow read as met, and hold
# by 17.6 ps in shift and capture, which no stage repaired.
#
# CLOSE_PHASE = find   one session for one mode (SDC) and one corner
#                      (CORNERS): writes reports/close_MODE_CORNER.txt with
#                      every hold endpoint below CLOSE_HOLD_TARGET and every
#                      setup endpoint below zero
# CLOSE_PHASE = edit   the functional mode at SS, as sign-off reads it: a
#                      buffer on each long wire into a hardened block,
#                      electrical repair, setup repair where the worst slack
#                      is below zero, and hold buffers in front of each
#                      endpoint that the find sessions listed; routing of the
#                      touched nets; 5_5_close.odb
# CLOSE_PHASE = route  a fresh routing session from 5_5_close_placed.odb after
#                      the router stopped on pins without access points
#
# Nothing listed and nothing repaired: the swapped database passes through
# unchanged, copied rather than written.

set phase $::env(CLOSE_PHASE)
set input $::env(OUT)/5_4_swap.odb
# The swap stage changes masters only, on cells that share one layout, so
# the wires that it extracted from the ECO's database are those of its own
set spef $::env(OUT)/5_4_swap.spef
set checkpoint [expr {$phase eq "route" ? "$::env(OUT)/5_5_close_placed.odb" : $input}]

# The kit's clock gates (ICGx*) carry their clock arc only "when (ENA) +
# (!ENA * SE)". With SE held at 1 by the scan modes' case analysis OpenSTA
# then passes no rising edge through them, and every register behind a gate
# goes untimed: read on top run 13, the shift mode's hold WNS was +9.3 ps at
# SS with the kit's files against sign-off's -17.6 ps, which reads the same
# files with that condition taken out. The session reads copies of the
# sequential libraries without it, written into the build folder.
set seq_copies $::env(OUT)/close_liberty
file mkdir $seq_copies
proc seq_copy {path} {
  set name [file tail $path]
  if {![string match *_SEQ_* $name]} {
    return $path
  }
  set copy $::seq_copies/$name
  if {![file exists $copy]} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set count [regsub -all -line {^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*$} $text {} text]
    if {$count == 0} {
      error "close: no clock gate condition in $path"
    }
    set temporary $copy.[pid]
    set channel [open $temporary w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $temporary $copy
    puts "close: $name read without the clock gates' condition ($count arcs)"
  }
  return $copy
}
rename read_liberty close_kit_read_liberty
proc read_liberty {args} {
  close_kit_read_liberty {*}[lreplace $args end end [seq_copy [lindex $args end]]]
}

# The session is loaded without constraints and reads them after the wires
set mode_sdc $::env(SDC)
set mode [file rootname [file tail $mode_sdc]]
file mkdir $::env(OUT)/reports
set empty_sdc $::env(OUT)/reports/close_empty_$mode[join $::env(CORNERS) _].sdc
close [open $empty_sdc w]
set ::env(SDC) $empty_sdc
source [file dirname [info script]]/load.tcl
set ::env(SDC) $mode_sdc
file delete $empty_sdc
set block [ord::get_db_block]
set reports $out/reports

if {$phase eq "route"} {
  source [file dirname [info script]]/tree_built.tcl
  source [file dirname [info script]]/eco_close_route.tcl
  exit
}

if {$phase eq "edit"} {
  # As in the ECO stage: the global router follows the edits from the
  # routed guides, and the resizer estimates the nets that it changes
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
  set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(ROUTE_ADJUSTMENT)
  global_route -start_incremental
  estimate_parasitics -placement
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
array unset ::clock_arrival::chosen
source [file dirname [info script]]/tree_built.tcl
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "close $phase $mode $corners: port budgets from $key"
}

set hold_target $::env(CLOSE_HOLD_TARGET)

if {$phase eq "find"} {
  if {[llength $corners] != 1} {
    error "close find: one corner a session, not '$corners'"
  }
  set corner [lindex $corners 0]
  set listing [open $reports/close_${mode}_$corner.txt w]
  set holds 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $hold_target] {
    set pin [get_property $path endpoint]
    puts $listing [list hold [get_full_name $pin] [format %.2f [get_property $path slack]]]
    incr holds
  }
  set setups 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0.0] {
    set pin [get_property $path endpoint]
    puts $listing [list setup [get_full_name $pin] [format %.2f [get_property $path slack]]]
    incr setups
  }
  close $listing
  puts [format "close find %s %s: setup WNS %.1f ps, hold WNS %.1f ps, %d hold endpoints below %.1f ps, %d setup endpoints below 0" \
    $mode $corner [worst_slack -max] [worst_slack -min] $holds $hold_target $setups]
  exit
}

if {$phase ne "edit"} {
  error "CLOSE_PHASE must be find, edit or route, not $phase"
}
if {$mode ne "func" || $corners ne "ss"} {
  error "close edit: the functional mode at SS, not $mode at $corners"
}

# The find sessions' lists, every mode at every corner; a missing list
# stops the stage
set hold_delay {ss 20.0 tt 13.0 ff 9.0}
set hold_buffers {}
set hold_worst {}
set listed_setup 0
foreach listed_mode $::env(MODES) {
  foreach corner $::env(CLOSE_CORNERS) {
    set file $reports/close_${listed_mode}_$corner.txt
    if {![file exists $file]} {
      error "close edit: no list $file"
    }
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[llength $line] != 3 || [lindex $line 0] ni {hold setup} || ![string is double [lindex $line 2]]} {
        error "close edit: unparsed line in $file: $line"
      }
      lassign $line check name slack
      if {$check eq "setup"} {
        incr listed_setup
        continue
      }
      # Buffers of about hold_delay ps each at the corner (BUFx2 RVT lightly
      # loaded) until the endpoint reaches the target
      set count [expr {int(ceil(($hold_target - $slack) / [dict get $hold_delay $corner]))}]
      if {![dict exists $hold_buffers $name] || [dict get $hold_buffers $name] < $count} {
        dict set hold_buffers $name $count
      }
      if {![dict exists $hold_worst $name] || [dict get $hold_worst $name] > $slack} {
        dict set hold_worst $name "$slack $listed_mode $corner"
      }
    }
    close $channel
  }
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
set setup_before [worst_slack -max]
puts [format "close edit: func SS setup WNS %.1f ps before the edits; %d setup endpoints below 0 and %d hold endpoints below %.1f ps listed over all modes and corners" \
  $setup_before $listed_setup [dict size $hold_buffers] $hold_target]

# Inputs of the level's hardened blocks that a long wire reaches slowly.
# The block's timing view does not carry the wire inside it, so neither
# repair nor sign-off at this level sees the cost: in top run 13 the net
# place6207 (50.8 fF) reached u_slice0/scan_in[1] at 364.9 ps of slew at SS,
# and the flat analysis failed setup by 30.9 ps inside u_slice0 behind it.
# Each such pin above CLOSE_BLOCK_SLEW gets a buffer (of the port buffers'
# size, BUFx4) halfway along the wire from the net's driver, in front of that
# pin alone, so that each half carries about half the wire.
set block_slew $::env(CLOSE_BLOCK_SLEW)
set slow_scene [sta::find_scenes ss]
set dbu [$block getDbUnitsPerMicron]
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set block_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $clock_pins $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge $slow_scene max 0 3])}]
      }
    }
    if {$worst <= $block_slew} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getBBox] }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getBBox] }
    }
    if {$driver eq ""} {
      error "close edit: no driver on [$net getName] to $name"
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xCenter] + [$driver xCenter]) / 2.0 / $dbu}] \
                    [expr {([$box yCenter] + [$driver yCenter]) / 2.0 / $dbu}]]
    incr block_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -location $location \
      -buffer_name close_block_$block_buffers -net_name close_block_${block_buffers}_net
    puts [format "close edit: %s reached at %.1f ps of slew at SS on %s: buffer close_block_%d at (%.1f, %.1f) um" \
      $name $worst [$net getName] $block_buffers {*}$location]
  }
}

# Slew, capacitance and fanout at SS, where top run 13's sign-off found 5
# pins over the slew limit on the net of u_ingress.skid_valid[0]_reg/QN
# (343 ps against 320) after the swap stage had made its driver RVT. It
# comes after the block input buffers, whose inputs it judges too. A repair
# that the estimator refuses to start (EST-0104) has repaired nothing, and
# the session stops on it.
proc refused {message} {
  if {[string match *EST-0104* $message]} {
    error "close edit: the resizer refused to start ($message)"
  }
}
if {[catch {repair_design -slew_margin 0 -cap_margin 0 -verbose} message]} {
  refused $message
  puts "close edit: electrical repair stopped ($message)"
}

# Setup at SS against the budgets as sign-off takes them
# A repeat that stops as well (RSZ-0074 on a net that the first repair
# cloned, as in slice run 15's ECO stage) is reported, and the session goes
# on to the hold buffers.
if {[worst_slack -max] < 0} {
  if {[catch {repair_timing -setup -setup_margin $::env(CLOSE_SETUP_TARGET) -verbose} message]} {
    refused $message
    puts "close edit: setup repair stopped ($message), repeated without buffering and cloning"
    if {[catch {repair_timing -setup -setup_margin $::env(CLOSE_SETUP_TARGET) -skip_buffering -skip_gate_cloning -verbose} message]} {
      refused $message
      puts "close edit: setup repair stopped again ($message)"
    }
  }
}

# Hold buffers in front of each listed endpoint, placed at its cell, where
# its setup slack here (functional mode, SS) leaves room for them
set hold_master BUFx2_ASAP7_75t_R
set added 0
set left 0
dict for {name count} $hold_buffers {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  lassign [dict get $hold_worst $name] worst worst_mode worst_corner
  set room [expr {30.0 * $count + 25.0}]
  if {$setup ne "" && $setup ne "INF" && $setup < $room} {
    puts [format "close edit: hold %.1f ps (%s %s) at %s left: setup slack %.1f ps, %d buffers need %.1f" \
      $worst $worst_mode $worst_corner $name $setup $count $room]
    incr left
    continue
  }
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  for {set i 0} {$i < $count} {incr i} {
    incr added
    insert_buffer -buffer_cell $hold_master -load_pins [list $pin] -location $location \
      -buffer_name close_hold_$added -net_name close_hold_${added}_net
  }
  puts [format "close edit: hold %.1f ps (%s %s) at %s, setup %s ps: %d hold buffers" \
    $worst $worst_mode $worst_corner $name $setup $count]
}

set edited 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr edited
  }
}
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [regexp -all {VIOLATED} [utl::teeStringEnd]]
set summary [open $reports/close_summary.txt w]
puts $summary [format "close: func SS setup WNS %.1f ps before, %.1f ps after the edits (estimated wires on edited nets); %d block input buffers; %d hold endpoints listed, %d hold buffers added, %d endpoints left for want of setup slack; %d instances edited; %d slew and capacitance violations at SS after the edits" \
  $setup_before [worst_slack -max] $block_buffers [dict size $hold_buffers] $added $left $edited $electrical]
close $summary
puts [string trim [read [set channel [open $reports/close_summary.txt]]]]
close $channel
if {$edited == 0} {
  puts "close: no edit needed"
  file copy -force $input $out/5_5_close.odb
  file mtime $out/5_5_close.odb [clock seconds]
  exit
}

# Only new, resized and moved cells are legalized; every other cell is
# locked while the placer runs, so that the routing around it stands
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

# The wires of every net on an edited cell or whose pins changed are taken
# up and routed again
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
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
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
puts "close: $edited instances changed or added, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/close_congestion.rpt
source [file dirname [info script]]/eco_close_route.tcl
