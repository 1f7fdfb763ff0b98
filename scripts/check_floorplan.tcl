# Floorplan and scan targets of a placed level

# LEVEL and ODB come from the environment. The starting floorplan and the
# flow's settings are taken from beside ODB unless FLOORPLAN_ODB and SETTINGS
# name them.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set build_dir [file dirname $odb_file]
set floorplan_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_dir/2_floorplan.odb"}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$build_dir/settings.mk"}]
set failures 0

proc report {item passed detail} {
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc finish {} {
  puts "check_floorplan $::level: [expr {$::failures ? "$::failures failed" : "all passed"}]"
  exit [expr {$::failures ? 1 : 0}]
}

if {$level ni {ulc_slice nassau_ulc}} {
  report level 0 "LEVEL must be ulc_slice or nassau_ulc, not '$level'"
  finish
}
if {![file readable $odb_file] || [catch {read_db $odb_file} message]} {
  report database 0 "can't read '$odb_file'"
  finish
}

# Flow settings of the level, as make wrote them
set settings {}
if {[file readable $settings_file]} {
  set settings_channel [open $settings_file]
  foreach line [split [read $settings_channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $settings_channel
}

proc setting {key} {
  if {[dict exists $::settings $key]} { return [dict get $::settings $key] }
  return ""
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance [expr {round(0.01 * $dbu)}]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_text {box} {
  return "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc near {a b} {
  expr {abs($a - $b) <= $::tolerance}
}

# Die edge that a port's pins touch, or the list of edges when not exactly one
proc port_edge {bterm} {
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[near [$shape yMax] [$::die yMax]]} { lappend edges north }
      if {[near [$shape yMin] [$::die yMin]]} { lappend edges south }
      if {[near [$shape xMin] [$::die xMin]]} { lappend edges west }
      if {[near [$shape xMax] [$::die xMax]]} { lappend edges east }
    }
  }
  return [lsort -unique $edges]
}

proc signal_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports $bterm }
  }
  return $ports
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

# Starting utilization
if {$level eq "ulc_slice"} {
  set start_db [odb::dbDatabase_create]
  if {![file readable $floorplan_file] || [catch {odb::read_db $start_db $floorplan_file} message]} {
    report utilization 0 "can't read the floorplan database '$floorplan_file'"
  } else {
    set start_block [[$start_db getChip] getBlock]
    set start_core [$start_block getCoreArea]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$start_block getInsts] {
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set core_area [expr {double([$start_core dx]) * [$start_core dy] / $dbu / $dbu}]
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    report utilization [expr {abs($utilization - 53.0) <= 1.0}] \
      [format "%.2f%% (cells %.1f um2 over core %.1f um2 less macros %.1f um2), target 53 +/- 1" \
        $utilization $cell_area $core_area $macro_area]
    odb::dbDatabase_destroy $start_db
  }
}

# Pin sides
if {$level eq "ulc_slice"} {
  set sides {* north}
} else {
  set sides {
    ing_* west
    cmd_* east
    cp_* north
    s_axil_* north
    core_clk south axi_clk south scan_clk south core_rst_n south axi_rst_n south
    test_mode south scan_en south mbist_mode south mbist_start south mbist_done south mbist_fail south
    scan_in* south scan_out* south
  }
}
set wrong {}
set count 0
foreach bterm [signal_ports] {
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set edges [port_edge $bterm]
  if {$wanted eq "" || $edges ne $wanted} {
    lappend wrong "$name on '$edges' (wanted '$wanted')"
  }
  incr count
}
report pin_sides [expr {$count > 0 && ![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] of $count wrong: [lrange $wrong 0 9]" : "$count signal ports on their edges"}]

# North pins beside rows
# Every C-plane and AXI pin has a row within 5 um, so that its buffer can
# stand beside it (a bare wire over a slice gave 531 ps of slew in top run 11)
if {$level eq "nassau_ulc"} {
  set far {}
  set count 0
  foreach bterm [signal_ports] {
    if {![regexp {^(cp_|s_axil_)} [$bterm getName]]} continue
    incr count
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set nearest 1e12
    foreach row [$block getRows] {
      set box [$row getBBox]
      set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > 5.0 * $dbu} {
      lappend far "[$bterm getName] [um $nearest] um"
    }
  }
  report north_pin_rows [expr {$count > 0 && ![llength $far]}] \
    [expr {[llength $far] ? "[llength $far] of $count north pins more than 5 um from a row: [lrange $far 0 4]" : "$count north pins within 5 um of a row"}]
}

# Macros
if {$level eq "ulc_slice"} {
  set srams [instances_of fakeram_256x64]
  if {[llength $srams] != 2} {
    report macro_orientation 0 "[llength $srams] fakeram_256x64 instances, expected 2"
  } else {
    lassign $srams west east
    set problems {}
    if {[$west getOrient] ne "MY"} { lappend problems "west SRAM [$west getName] is [$west getOrient], not MY" }
    if {[$east getOrient] ne "R0"} { lappend problems "east SRAM [$east getName] is [$east getOrient], not R0" }
    # An SRAM sits on the south edge, raised at most one M4 pitch so that
    # its M4 pins lie on tracks
    set m4_pitch [expr {round(0.048 * $dbu)}]
    foreach sram $srams {
      set rise [expr {[[$sram getBBox] yMin] - [$core yMin]}]
      if {$rise < 0 || $rise >= $m4_pitch} {
        lappend problems "[$sram getName] is at y [um [[$sram getBBox] yMin]], not within one M4 pitch above the core's south edge [um [$core yMin]]"
      }
    }
    report macro_orientation [expr {![llength $problems]}] \
      [expr {[llength $problems] ? [join $problems "; "] : "west SRAM MY, east SRAM R0, both on the south edge"}]
  }
} else {
  set slices [instances_of ulc_slice]
  set problems {}
  set upper {}
  set lower {}
  if {[llength $slices] != 6} {
    lappend problems "[llength $slices] ulc_slice instances, expected 6"
  }
  foreach slice $slices {
    set name [$slice getName]
    if {![regexp {u_slice([0-5])$} $name -> index]} {
      lappend problems "unexpected slice instance $name"
      continue
    }
    if {$index < 3} {
      lappend upper $slice
      set wanted MX
    } else {
      lappend lower $slice
      set wanted R0
    }
    if {[$slice getOrient] ne $wanted} {
      lappend problems "$name is [$slice getOrient], not $wanted"
    }
  }
  foreach top_slice $upper {
    foreach bottom_slice $lower {
      if {[[$top_slice getBBox] yMin] < [[$bottom_slice getBBox] yMax]} {
        lappend problems "[$top_slice getName] is not above [$bottom_slice getName]"
      }
    }
  }
  report macro_orientation [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "upper row MX, lower row R0"}]

  # Channels between slices
  set widths {}
  set problems {}
  foreach row [list $upper $lower] {
    for {set index 1} {$index < [llength $row]} {incr index} {
      set left [[lindex $row [expr {$index - 1}]] getBBox]
      set right [[lindex $row $index] getBBox]
      set width [expr {[$right xMin] - [$left xMax]}]
      lappend widths [um $width]
      if {$width < 0 || $width > round(12.0 * $dbu)} {
        lappend problems "[um $width] um between x [um [$left xMax]] and [um [$right xMin]]"
      }
    }
  }
  report channels [expr {[llength $widths] == 4 && ![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "widths $widths um, at most 12"}]

  # Keep-out for the process and thermal monitor
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[near [$box getDX] [expr {40 * $dbu}]] && [near [$box getDY] [expr {40 * $dbu}]]} {
      lappend keepouts $box
    }
  }
  if {[llength $keepouts] != 1} {
    report keepout 0 "[llength $keepouts] placement blockages of 40 x 40 um, expected 1"
  } else {
    set keepout [lindex $keepouts 0]
    set problems {}

    set west_gap [expr {[$keepout xMin] - [$die xMin]}]
    if {![near $west_gap [expr {3 * $dbu}]]} {
      lappend problems "west edge [um $west_gap] um from the die edge, not 3"
    }
    set spine_top [tcl::mathfunc::min {*}[lmap slice $upper {[$slice getBBox] yMin}]]
    if {![near [$keepout yMin] $spine_top]} {
      lappend problems "south edge at y [um [$keepout yMin]], not on the spine at [um $spine_top]"
    }

    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] &&
          [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $blocked} { lappend problems "no $layer routing blockage over it" }
    }

    set inside {}
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] $keepout]} { lappend inside [$inst getName] }
    }
    if {[llength $inside]} {
      lappend problems "[llength $inside] instances inside, such as [lrange $inside 0 4]"
    }
    report keepout [expr {![llength $problems]}] \
      [expr {[llength $problems] ? [join $problems "; "] : "40 x 40 um at [box_text $keepout], M1 to M7 blocked, empty"}]
  }
}

# Scan chains
#
# A chain is followed from its scan_in port through buffers, inverters and
# lockup latches to the scan input (SI) of the next flop, and from each
# flop's output the same way, until it reaches its scan_out port. At the top a
# slice chain passes through the slice's own scan ports.

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SI] ne "NULL"}
}

proc is_synchronizer {inst} {
  string match -nocase *reset_sync* [$inst getName]
}

# Inputs that pass the chain on: a buffer's or inverter's A, a latch's D
proc pass_through {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|INV|HB)} [$master getName]] && $pin eq "A"} {
    return [[[$iterm getInst] findITerm Y] getNet]
  }
  if {[regexp {^DLL} [$master getName]] && $pin eq "D"} {
    return [[[$iterm getInst] findITerm Q] getNet]
  }
  return ""
}

# Chain sinks of a net: SI pins, slice scan inputs and top scan outputs
proc chain_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || $net eq "" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend sinks [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend sinks [list block $inst $pin]
      } else {
        set next [pass_through $iterm]
        if {$next ne ""} { lappend pending $next }
      }
    }
  }
  return $sinks
}

proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Follows one chain and returns {last_element error}
proc follow_chain {start_net want_port} {
  set net $start_net
  set last ""
  while 1 {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      return [list $last "[llength $sinks] chain sinks after [expr {$last eq "" ? "the scan input" : [$last getName]}]: [lrange $sinks 0 3]"]
    }
    lassign [lindex $sinks 0] kind object pin
    switch $kind {
      port {
        if {$object ne $want_port} { return [list $last "ends on $object"] }
        return [list $last ""]
      }
      block {
        return [list $last "enters [$object getName]/$pin, not a flop"]
      }
      flop {
        if {[dict exists $::on_chain $object]} {
          return [list $last "[$object getName] is on two chains or loops"]
        }
        dict set ::on_chain $object 1
        set last $object
        set net [scan_output_net $object]
      }
    }
  }
}

set on_chain {}
set problems {}
set lengths {}
if {$level eq "ulc_slice"} {
  set own_chains {0 1 2 3}
  set chain_ports 4
} else {
  set own_chains {24 25 26 27}
  set chain_ports 28
}

# Chain count, in the ports and in the flow's settings
set scan_in_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set scan_out_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
if {$scan_in_ports != $chain_ports || $scan_out_ports != $chain_ports} {
  lappend problems "$scan_in_ports scan_in and $scan_out_ports scan_out ports, expected $chain_ports of each"
}
if {[setting SCAN_CHAINS] ne $own_chains} {
  lappend problems "SCAN_CHAINS is '[setting SCAN_CHAINS]' in $settings_file, expected '$own_chains'"
}
foreach chain $own_chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set before [dict size $on_chain]
  lassign [follow_chain [$port getNet] "scan_out\[$chain\]"] last error
  lappend lengths [expr {[dict size $on_chain] - $before}]
  if {$error ne ""} {
    lappend problems "chain $chain: $error"
  } elseif {$last eq ""} {
    lappend problems "chain $chain holds no flop"
  } elseif {[is_synchronizer $last]} {
    lappend problems "chain $chain ends on the reset synchronizer stage [$last getName]"
  }
}

# At the top each slice chain runs from scan_in[4s+k] into the slice and back to scan_out[4s+k].
if {$level eq "nassau_ulc"} {
  foreach slice [instances_of ulc_slice] {
    if {![regexp {u_slice([0-5])$} [$slice getName] -> index]} continue
    for {set chain 0} {$chain < 4} {incr chain} {
      set top_chain [expr {4 * $index + $chain}]
      set port [$block findBTerm "scan_in\[$top_chain\]"]
      set sinks [expr {$port eq "NULL" ? {} : [chain_sinks [$port getNet]]}]
      if {$sinks ne [list [list block $slice "scan_in\[$chain\]"]]} {
        lappend problems "scan_in\[$top_chain\] does not reach only [$slice getName]/scan_in\[$chain\]"
      }
      set sinks [chain_sinks [[$slice findITerm "scan_out\[$chain\]"] getNet]]
      if {$sinks ne [list [list port "scan_out\[$top_chain\]"]]} {
        lappend problems "[$slice getName]/scan_out\[$chain\] does not reach only scan_out\[$top_chain\]"
      }
    }
  }
}

# The chains are cut to equal lengths, so they differ by one flop at most.
if {[llength $lengths] == [llength $own_chains] &&
    [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chain lengths $lengths differ by more than one flop"
}

set scan_flops 0
set synchronizers {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  incr scan_flops
  if {![dict exists $on_chain $inst]} {
    lappend problems "[$inst getName] is on no chain"
  }
  if {[is_synchronizer $inst]} {
    lappend synchronizers [$inst getName]
  }
}
if {[llength $synchronizers]} {
  lappend problems "reset synchronizer stages are scan flops: [lrange $synchronizers 0 3]"
}
report scan_chains [expr {$scan_flops > 0 && ![llength $problems]}] \
  [expr {[llength $problems] ? "[llength $problems] problems: [join [lrange $problems 0 4] {; }]" : "$scan_flops flops on [llength $own_chains] chains of $lengths"}]

# Routing layers
#
# The flow's top layer must be the level's own, the database may not allow
# more, and no port or supply shape may lie above the level's layers.
set wanted_top [expr {$level eq "ulc_slice" ? "M6" : "M7"}]
set supply_top [expr {$level eq "ulc_slice" ? "M6" : "M9"}]
set wanted_level [[$tech findLayer $wanted_top] getRoutingLevel]
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
set problems {}

if {![file readable $settings_file]} {
  lappend problems "can't read the settings '$settings_file'"
} elseif {[setting TOP_LAYER] ne $wanted_top} {
  lappend problems "TOP_LAYER is '[setting TOP_LAYER]' in $settings_file"
}

set max_layer [$block getMaxRoutingLayer]
if {$max_layer > $wanted_level} {
  lappend problems "the database allows routing up to [[$tech findRoutingLayer $max_layer] getName]"
}

set high_pins {}
foreach bterm [signal_ports] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $wanted_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
if {[llength $high_pins]} {
  lappend problems "[llength $high_pins] port shapes above $wanted_top, such as [lrange $high_pins 0 3]"
}

set high_supply {}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      lappend supply_layers [$layer getName]
      if {[$layer getRoutingLevel] > $supply_level} {
        lappend high_supply "[$net getName] on [$layer getName]"
      }
    }
  }
}
if {[llength $high_supply]} {
  lappend problems "supply shapes above $supply_top: [lrange [lsort -unique $high_supply] 0 3]"
}
if {![llength $supply_layers]} {
  lappend problems "no power grid"
}

report routing_layers [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "signals up to $wanted_top, grid on [lsort -unique $supply_layers]"}]

finish
