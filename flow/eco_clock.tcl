# Clock edits of the ECO stage, sourced by flow/eco.tcl with clock_first
# set: 1 where they come before the timing repairs (ECO_CLOCK_FIRST = 1, the
# top), 0 where they follow them (the slice, as in slice run 14, which
# passes sign-off). First come the leaf drivers that give the registers'
# clock pins a slow slew at TT, then, where ECO_GROUP_BAND is set, the
# register groups that the routed tree clocks early.

# Clock slew at the registers, typical corner. A leaf driver whose sinks
# come within SLEW_TARGET of the limit is upsized one step.
set slew_target [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 57.0}]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set typical [sta::find_scenes tt]
set slow_drivers {}
foreach pin [sta::all_registers -clock_pins] {
  # The level's hardened blocks are left out: sign-off judges the clock
  # slew at the registers' pins, and the release run passed it (55.3 ps at
  # TT) with the slices' own clock pins at 84 to 95 ps. Moving the two
  # drivers of the slices' tree there clocked four slices 40 ps earlier than
  # the other two after the hold repair had been made against the old tree.
  if {[[[$pin instance] cell] name] in $blocks} continue
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $typical max 0 3]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst < $slew_target} continue
  # Drivers go by their database names, which keep the brackets of
  # hierarchical names escaped (g_slice\[5\]) where the timer's do not.
  set net [$pin net]
  foreach driver [get_pins -of_objects [get_nets [sta::get_full_name $net]] -filter "direction == output"] {
    set name [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    set earlier [expr {[dict exists $slow_drivers $name] ? [dict get $slow_drivers $name] : 0}]
    dict set slow_drivers $name [expr {max($worst, $earlier)}]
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

# Moves and resizes made outside the resizer leave nets whose parasitics the
# estimator holds invalid, and its next command (a split here, the group
# delays, the repairs or the port buffers) then stops on EST-0104. The
# estimate is made again first. Before the repairs the extracted wires,
# which a resize leaves as they were, are read over it once more.
proc parasitics_again {} {
  estimate_parasitics -placement
  if {$::clock_first} {
    foreach corner $::corners {
      read_spef -corner $corner $::out/5_3_eco_before.spef
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set clock_moves 0
set clock_splits 0
set database_edits 0
dict for {name slew} $slow_drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: slow clock driver $name is not in the database"
  }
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
  # Before the timing repairs, a move or a split would leave the extracted
  # wires that the repairs read stale; there the driver is only upsized.
  if {$clock_first && ($distance > 20.0 || ($dx + $dy > 60.0 && [llength $points] > 1))} {
    puts [format "ECO: %s (%s) is %.1f um from the centre of its %d sinks, which span %.1f um; upsized only, before the repairs" \
      $name $master $distance [llength $points] [expr {$dx + $dy}]]
  } elseif {$distance > 20.0} {
    set width [expr {[[$inst getMaster] getWidth] / 2}]
    set height [expr {[[$inst getMaster] getHeight] / 2}]
    $inst setLocation [expr {round($cx * $dbu) - $width}] [expr {round($cy * $dbu) - $height}]
    $inst setPlacementStatus PLACED
    incr clock_moves
    incr database_edits
    puts [format "ECO: %s (%s) moved %.1f um to the centre of its %d sinks, clock slew %.1f ps at TT" \
      $name $master $distance [llength $points] $slew]
    continue
  }
  if {!$clock_first && $dx + $dy > 60.0 && [llength $points] > 1} {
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
    if {$database_edits} {
      parasitics_again
      set database_edits 0
    }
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
  incr database_edits
}
if {$database_edits} {
  parasitics_again
}


# Early register groups
# Port budgets count from the mean clock arrival at the registers, and
# sign-off holds every register on a port path within 5% of the period of
# that mean. The tree stage balances the groups (the registers on one leaf
# net) against estimated wires, within 448.0 to 484.4 ps at SS in the
# release run; the routed tree, extracted, clocked u_cplane_dist's word
# and skid registers and u_cmd_egress.g_slice[4]'s edge registers 45 to
# 57 ps before the mean, and sign-off failed port skew (56.6 ps against
# 47.15). Every group whose mean arrival at SS lies more than ECO_GROUP_BAND
# of the period before the clock's mean gets a buffer of its leaf driver's
# master between that driver and the leaf net, up to two in turn. The
# extracted wires of the leaf net stand, now driven from the new buffer
# beside the old driver; the short net between the two is entered with
# 0.2 fF and 2 ohm. Later groups are left: no buffer can be taken out.
set group_delays 0
if {[info exists ::env(ECO_GROUP_BAND)] && $::env(ECO_GROUP_BAND) ne "" && $::env(ECO_GROUP_BAND) > 0} {
  if {!$clock_first} {
    error "ECO_GROUP_BAND needs ECO_CLOCK_FIRST = 1: the group delays change the hold paths that the repairs mend"
  }
  set setup_corner [lindex $corners 0]
  set spef_text [read [set spef_channel [open $out/5_3_eco_before.spef]]]
  close $spef_channel
  # SPEF names by index: instances and nets, with the escapes taken out
  set name_map {}
  set map_start [string first "\n*NAME_MAP\n" $spef_text]
  set map_end [string first "\n*D_NET " $spef_text]
  if {$map_start < 0 || $map_end < 0} {
    error "5_3_eco_before.spef has no name map or no net"
  }
  foreach {line index name} [regexp -all -inline -line {^(\*\d+) (\S+)$} [string range $spef_text $map_start $map_end]] {
    dict set name_map [string map {\\ {}} $name] $index
  }
  proc spef_token {name} {
    set plain [string map {\\ {}} $name]
    if {[dict exists $::name_map $plain]} { return [dict get $::name_map $plain] }
    return $name
  }
  set new_sections {}
  for {set round 0} {$round < 2} {incr round} {
    set early {}
    foreach clock [all_clocks] {
      lassign [::clock_arrival::measure [sta::get_name $clock]] clock_name pins means
      if {![dict exists $means $setup_corner]} continue
      set mean [sta::time_sta_ui [dict get $means $setup_corner]]
      set band [expr {$::env(ECO_GROUP_BAND) * [get_property $clock period]}]
      set sums {}
      dict for {pin pin_corners} $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend sums [$net getName] [sta::time_sta_ui [dict get $pin_corners $setup_corner]]
      }
      dict for {net_name arrivals} $sums {
        set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$group_mean < $mean - $band} {
          dict set early $net_name [list $clock_name [llength $arrivals] [expr {$group_mean - $mean}] $band]
        }
      }
    }
    puts "ECO: group delays, round $round: [dict size $early] groups clocked early"
    if {![dict size $early]} break
    dict for {net_name entry} $early {
      lassign $entry clock_name count offset band
      set net [$block findNet $net_name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} {
        error "ECO: leaf net $net_name has no driver"
      }
      set old_inst [$driver getInst]
      set old_name [$old_inst getName]
      set old_pin [[$driver getMTerm] getName]
      set master [[$old_inst getMaster] getName]
      if {![string match BUF* $master]} { set master BUFx8_ASAP7_75t_L }
      set box [$old_inst getBBox]
      incr group_delays
      set sta_net [get_nets -quiet $net_name]
      if {[llength $sta_net] != 1} {
        error "ECO: no single timing net for $net_name"
      }
      insert_buffer -buffer_cell $master -net $sta_net \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name eco_clock_delay_$group_delays -net_name eco_clock_delay_${group_delays}_net
      set new_driver ""
      foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} { set new_driver $iterm }
      }
      set new_inst [$new_driver getInst]
      if {$new_inst eq $old_inst} {
        error "ECO: $net_name is still driven by $old_name after a delay buffer was inserted"
      }
      set new_name [$new_inst getName]
      set new_pin [[$new_driver getMTerm] getName]
      set short_net [[$old_inst findITerm $old_pin] getNet]
      set input_pin ""
      foreach iterm [$short_net getITerms] {
        if {[$iterm isInputSignal]} { set input_pin [[$iterm getMTerm] getName] }
      }
      puts [format "ECO: %s (%s, %d registers of %s, %.1f ps before the mean, band %.1f ps) gets %s (%s) after %s" \
        $net_name $clock_name $count $clock_name [expr {-$offset}] $band $new_name $master $old_name]
      # The leaf net's extracted wires, driven from the new buffer
      set net_token [spef_token $net_name]
      set start [string first "\n*D_NET $net_token " $spef_text]
      if {$start < 0} {
        error "ECO: $net_name ($net_token) is not in the extracted wires"
      }
      set stop [string first "\n*END" $spef_text $start]
      set section [string range $spef_text $start $stop]
      set old_token "[spef_token $old_name]:$old_pin"
      set new_token "$new_name:$new_pin"
      set edited [string map [list "$old_token " "$new_token " "$old_token\n" "$new_token\n"] $section]
      if {$edited eq $section} {
        error "ECO: the extracted wires of $net_name do not name their driver $old_token"
      }
      # The new buffer's name has only letters, digits, underscores and the pin's colon
      regsub -line "^(\\*I $new_token O \\*D )\\S+" $edited "\\1$master" edited
      set spef_text [string replace $spef_text $start $stop $edited]
      append new_sections [join [list \
        "*D_NET [$short_net getName] 0.0002" "*CONN" \
        "*I $old_token O *D [[$old_inst getMaster] getName]" "*I $new_name:$input_pin I *D $master" \
        "*CAP" "1 $old_token 0.0001" "2 $new_name:$input_pin 0.0001" \
        "*RES" "1 $old_token $new_name:$input_pin 2" "*END" ""] "\n"] "\n"
    }
    set spef_channel [open $out/5_3_eco_clock.spef w]
    puts -nonewline $spef_channel $spef_text
    puts $spef_channel "\n$new_sections"
    close $spef_channel
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $out/5_3_eco_clock.spef
    }
  }
  unset spef_text
}
