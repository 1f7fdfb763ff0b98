# The ECO stage's clock edits on a small tree whose leaf drivers, nets and
# registers carry bracketed hierarchical names, as the top's do. The database
# keeps those names escaped (g_slice\[5\]) and the timer does not, so every
# edit must find its instance in both. ECO_CLOCK_FIRST = 1 takes the top's
# order (upsizing and group delays), 0 the slice's (moves, splits, upsizing).

set out $::env(OUT)
set script $::env(ECO_CLOCK_SCRIPT)
file mkdir $out
source [file dirname [info script]]/../../flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

# Views
set corners {ss tt}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog [file dirname [info script]]/clock_tree.v
link_design eco_clock_tree
set block [ord::get_db_block]
set blocks {}
set dbu [$block getDbUnitsPerMicron]

# Floorplan and placement
initialize_floorplan -die_area {0 0 120 60} -core_area {1.08 1.08 118.92 58.92} -site $site
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
proc place_at {name x y} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Slice 5's leaf spans 75 um around its driver, which stands at the centre
place_at clkbuf_0_core_clk 5 30
place_at {clkbuf_1_0__f_u_xbar.g_slice\[5\].gated_clk} 57 10
foreach bit {0 1 2 3} x {20 45 70 95} {
  place_at "u_xbar.g_slice\\\[5\\\].select_data\\\[$bit\\\]_reg" $x 10
}

# The queue's leaf driver stands 55 um from its registers
place_at delay_1 8 40
place_at delay_2 10 40
place_at delay_3 12 40
place_at {clkbuf_1_1__f_u_ingress.g_queue\[3\].gated_clk} 10 50
for {set bit 0} {$bit < 8} {incr bit} {
  place_at "u_ingress.g_queue\\\[3\\\].value_n\\\[$bit\\\]_reg" [expr {60 + 1.5 * $bit}] 50
}

# The egress leaf is compact
place_at clkbuf_1_2__f_u_cmd_egress.edge_clk 100 30
for {set bit 0} {$bit < 4} {incr bit} {
  place_at "u_cmd_egress.edge\\\[$bit\\\]_reg" [expr {101 + 1.5 * $bit}] 30
}

# Constraints against a built tree
create_clock -name core_clk -period 943 [get_ports core_clk]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# Routed and extracted, as the ECO stage reads its level
detailed_placement
set_routing_layers -signal M2-M7 -clock M4-M7
global_route
detailed_route -verbose 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_3_eco_before.spef
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/5_3_eco_before.spef
}

proc master_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  return [[$inst getMaster] getName]
}
proc location_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  return [$inst getLocation]
}
set slice_driver {clkbuf_1_0__f_u_xbar.g_slice\[5\].gated_clk}
set queue_driver {clkbuf_1_1__f_u_ingress.g_queue\[3\].gated_clk}
set egress_driver clkbuf_1_2__f_u_cmd_egress.edge_clk
set queue_before [location_of $queue_driver]

# The edits
set clock_first $::env(ECO_CLOCK_FIRST)
source $script

# Results
set failures 0
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}
set slice_net [$block findNet {clknet_1_0__leaf_u_xbar.g_slice\[5\].gated_clk}]
set slice_net_driver ""
foreach iterm [$slice_net getITerms] {
  if {[$iterm isOutputSignal]} { set slice_net_driver [[$iterm getInst] getName] }
}
if {$clock_first} {
  expect {[master_of $slice_driver] eq "BUFx6f_ASAP7_75t_L"} "slice 5's leaf driver upsized to BUFx6f ([master_of $slice_driver])"
  expect {[master_of $queue_driver] eq "BUFx6f_ASAP7_75t_L"} "the queue's leaf driver upsized in place ([master_of $queue_driver])"
  expect {[location_of $queue_driver] eq $queue_before} "the queue's leaf driver not moved"
  expect {$clock_splits == 0 && [master_of eco_clock_split_1] eq ""} "slice 5's spread leaf not split before the repairs"
  expect {$group_delays >= 1 && [string match eco_clock_delay_* $slice_net_driver]} \
    "slice 5's early leaf driven from a group delay buffer ($group_delays delays, driver $slice_net_driver)"
  set spef [open $out/5_3_eco_clock.spef]
  set text [read $spef]
  close $spef
  expect {[string first "$slice_net_driver:Y O *D" $text] >= 0} "the edited wires name $slice_net_driver as the leaf's driver"
} else {
  expect {$clock_moves == 1 && [location_of $queue_driver] ne $queue_before} "the queue's leaf driver moved to its registers"
  set split_buffers [lmap inst [$block getInsts] {
    expr {[string match eco_clock_split_* [$inst getName]] ? [$inst getName] : [continue]}
  }]
  expect {$clock_splits == 1 && [llength $split_buffers] == 1} "slice 5's spread leaf split ($split_buffers)"
  expect {[master_of $egress_driver] eq "BUFx6f_ASAP7_75t_L"} "the egress leaf driver upsized to BUFx6f ([master_of $egress_driver])"
}

# The repairs and port buffers that follow the edits start the resizer again
if {[catch {repair_design} message]} {
  puts "FAIL the resizer starts after the edits ($message)"
  incr failures
} else {
  puts "PASS the resizer starts after the edits"
}
if {$failures} {
  error "$failures of the clock edits' results missing"
}
puts "eco_clock: clock_first $clock_first passed"
