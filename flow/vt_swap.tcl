# Threshold-voltage swaps on the routed database, against extracted wires
#
# ASAP7's R, L and SL flavours of a cell share one layout apart from the
# implants, so a swap needs no placement or routing. A swap in the last
# stage's setup paths goes one step faster, one in its hold paths one step
# slower, and each is kept only if the other check stays met at the
# cell's pins. SWAP_PHASE = find extracts and writes the list under the
# build constraints, SWAP_PHASE = guard reads it under one sign-off mode
# (SDC names the mode's file) and drops the swaps that break that mode, and
# SWAP_PHASE = apply writes it into a session without extraction, which
# drops the router's patches.

set checkpoint $::env(OUT)/5_3_eco.odb
set swap_file $::env(OUT)/reports/vt_swaps.txt
set phase $::env(SWAP_PHASE)

if {$phase eq "apply"} {
  read_db $checkpoint
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps [open $swap_file]
  set count 0
  while {[gets $swaps line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
      error "vt swap: no instance $name or master $master"
    }
    $inst swapMaster [$db findMaster $master]
    incr count
  }
  close $swaps
  puts "vt swap: $count instances swapped"
  write_db $::env(OUT)/5_4_swap.odb
  exit
}

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/tree_built.tcl
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $out/reports

if {$phase eq "find"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/5_4_swap.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/5_4_swap.spef
}

# worst_slack keeps stale arrivals after replace_cell: on top run 11 it
# printed -1,299 ps where report_checks read -45.4 ps. Every printed
# figure and every kept swap is judged after a full update.
proc full_update {} {
  sta::delays_invalid
  sta::worst_slack_cmd max
}

proc slack_figures {} {
  full_update
  set figures {}
  foreach corner $::corners {
    lappend figures [format "setup %.1f ps, hold %.1f ps at %s" \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] $corner]
  }
  return [join $figures "; "]
}

set setup_margin 2.0
set hold_margin $::env(HOLD_MARGIN)

proc flavour_step {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set candidate $stem[lindex $order $index]
  if {[$::db findMaster $candidate] eq "NULL"} {
    return ""
  }
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $candidate]} {
      return ""
    }
  }
  return $candidate
}

# Cells of a path from its startpoint on, clock network excluded
proc path_cells {path} {
  set start [get_property $path startpoint]
  set cells {}
  set started 0
  foreach pin [lreverse [[$path path] pins]] {
    if {$pin eq $start} { set started 1 }
    if {!$started || [$pin is_top_level_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell ni $cells} { lappend cells $cell }
  }
  return $cells
}

proc cell_slack {cell check} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $cell]] {
    set slack [get_property $pin $check]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swapped {}
proc try_swap {cell direction guard floor} {
  set master [get_property [get_cells $cell] ref_name]
  set candidate [flavour_step $master $direction]
  if {$candidate eq ""} { return 0 }
  set before [cell_slack $cell $guard]
  replace_cell $cell $candidate
  set after [cell_slack $cell $guard]
  if {$after < $floor && $after < $before} {
    replace_cell $cell $master
    return 0
  }
  dict set ::swapped $cell $candidate
  return 1
}

if {$phase eq "guard"} {
  set mode [file rootname [file tail $::env(SDC)]]
  set listed {}
  set swaps [open $swap_file]
  while {[gets $swaps line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
      error "vt swap: no instance $name or master $master"
    }
    dict set listed $name [list [[$inst getMaster] getName] $master]
    $inst swapMaster [$db findMaster $master]
  }
  close $swaps
  puts "vt swap guard $mode: [dict size $listed] swaps applied, [slack_figures]"

  # A swap is dropped where it lies on a path of this mode that misses the
  # floor of its own check's opposite: a faster cell on a hold path, a
  # slower one on a setup path.
  set dropped {}
  foreach {check floor direction} [list min $hold_margin 1 max $setup_margin -1] {
    foreach path [find_timing_paths -path_delay $check -group_path_count 5000 -endpoint_path_count 1 \
                    -slack_max $floor] {
      foreach cell [path_cells $path] {
        set name [[sta::sta_to_db_inst [get_cells $cell]] getName]
        if {![dict exists $listed $name] || [dict exists $dropped $name]} continue
        lassign [dict get $listed $name] original swapped
        set step [expr {[lsearch {R L SL} [regsub {.*_ASAP7_75t_} $swapped {}]] - [lsearch {R L SL} [regsub {.*_ASAP7_75t_} $original {}]]}]
        if {$step * $direction > 0} {
          dict set dropped $name $original
        }
      }
    }
  }
  dict for {name original} $dropped {
    [$block findInst $name] swapMaster [$db findMaster $original]
  }
  set kept [open $swap_file w]
  dict for {name masters} $listed {
    if {![dict exists $dropped $name]} {
      puts $kept [list $name [lindex $masters 1]]
    }
  }
  close $kept
  puts "vt swap guard $mode: [dict size $dropped] swaps dropped, [expr {[dict size $listed] - [dict size $dropped]}] kept, [slack_figures]"
  exit
}

set setup_scene [lindex $corners 0]
set hold_scene [lindex $corners end]
for {set round 0} {$round < 4} {incr round} {
  # Cells are listed before any swap, since a swap invalidates the paths.
  # Each swap's guard is read incrementally, and the round's swaps are read
  # again after a full update, against the guard slacks from its start.
  full_update
  set round_swaps {}
  set cells {}
  foreach path [find_timing_paths -path_delay max -scenes $setup_scene -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $setup_margin] {
    lappend cells {*}[path_cells $path]
  }
  foreach cell [lsort -unique $cells] {
    set before [cell_slack $cell slack_min]
    set previous [expr {[dict exists $swapped $cell] ? [dict get $swapped $cell] : ""}]
    if {[try_swap $cell 1 slack_min $hold_margin]} {
      lappend round_swaps [list $cell slack_min $hold_margin $before $previous]
    }
  }
  set cells {}
  foreach path [find_timing_paths -path_delay min -scenes $hold_scene -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend cells {*}[path_cells $path]
  }
  foreach cell [lsort -unique $cells] {
    if {[lsearch -index 0 $round_swaps $cell] >= 0} continue
    set before [cell_slack $cell slack_max]
    set previous [expr {[dict exists $swapped $cell] ? [dict get $swapped $cell] : ""}]
    if {[try_swap $cell -1 slack_max $setup_margin]} {
      lappend round_swaps [list $cell slack_max $setup_margin $before $previous]
    }
  }

  full_update
  set undone 0
  foreach entry $round_swaps {
    lassign $entry cell guard floor before previous
    set after [cell_slack $cell $guard]
    if {$after < $floor && $after < $before} {
      set master [get_property [get_cells $cell] ref_name]
      set direction [expr {$guard eq "slack_min" ? -1 : 1}]
      replace_cell $cell [flavour_step $master $direction]
      if {$previous eq ""} {
        dict unset swapped $cell
      } else {
        dict set swapped $cell $previous
      }
      incr undone
    }
  }
  set changed [expr {[llength $round_swaps] - $undone}]
  puts "vt swap round $round: $changed swaps ($undone undone after the full update), [slack_figures]"
  if {!$changed} break
}

set swaps [open $swap_file w]
dict for {cell master} $swapped {
  puts $swaps [list [[sta::sta_to_db_inst [get_cells $cell]] getName] $master]
}
close $swaps
puts "vt swap: [dict size $swapped] instances listed"
