# The tree stage's small gated trees (flow/cts_small_gates.tcl) on two gates
# as the tree builder leaves them: the table gate's registers span 80 um and
# keep the builder's tree; the register bank gate's lie within 8 um, and the
# gate drives them itself, upsized to ICGx2.

set script $::env(SMALL_GATES_SCRIPT)
source [file dirname [info script]]/../../flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [corner_libs TT] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog [file dirname [info script]]/small_gates.v
link_design small_gates
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
initialize_floorplan -die_area {0 0 120 40} -core_area {1.08 1.08 118.92 38.92} -site $site
proc place_at {name x y} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}
place_at {u_ingress.g_table\[0\].u_table_gate.u_icg} 50 20
place_at clkbuf_0_table 52 20
place_at clkbuf_1_0_table 25 10
place_at clkbuf_1_1_table 80 10
for {set bit 0} {$bit < 13} {incr bit} {
  place_at "u_ingress.g_table\\\[0\\\].entry_target\\\[$bit\\\]_reg" [expr {10 + 6.5 * $bit}] 10
}
place_at {u_regs.g_cell\[0\].u_cell_gate.u_icg} 100 30
place_at clkbuf_0_cell 102 30
place_at clkbuf_1_0_cell 104 30
for {set bit 0} {$bit < 6} {incr bit} {
  place_at "u_regs.g_cell\\\[0\\\].value\\\[$bit\\\]_reg" [expr {100 + 1.5 * $bit}] 25
}

source $script

set failures 0
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}
proc driver_master {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { return "" }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
  }
  return ""
}
set table_gate [$block findInst {u_ingress.g_table\[0\].u_table_gate.u_icg}]
set cell_gate [$block findInst {u_regs.g_cell\[0\].u_cell_gate.u_icg}]
expect {[$block findInst clkbuf_0_table] ne "NULL" && [$block findInst clkbuf_1_0_table] ne "NULL" && [$block findInst clkbuf_1_1_table] ne "NULL"} \
  "the table gate keeps its three tree buffers"
set leaf_driven 0
for {set bit 0} {$bit < 13} {incr bit} {
  if {[driver_master "u_ingress.g_table\\\[0\\\].entry_target\\\[$bit\\\]_reg"] eq "BUFx4_ASAP7_75t_L"} { incr leaf_driven }
}
expect {$leaf_driven == 13} "the table's 13 registers stay on their leaf buffers ($leaf_driven)"
expect {[[$table_gate getMaster] getName] eq "ICGx1_ASAP7_75t_L"} "the table gate keeps its size ([[$table_gate getMaster] getName])"
expect {[$block findInst clkbuf_0_cell] eq "NULL" && [$block findInst clkbuf_1_0_cell] eq "NULL"} \
  "the register bank gate's tree buffers are taken out"
set gate_driven 0
for {set bit 0} {$bit < 6} {incr bit} {
  if {[string match ICGx2* [driver_master "u_regs.g_cell\\\[0\\\].value\\\[$bit\\\]_reg"]]} { incr gate_driven }
}
expect {$gate_driven == 6} "the register bank's 6 registers are driven by their gate, upsized to ICGx2 ($gate_driven)"
expect {$small_gates == 1 && $spread_gates == 1} "one small gate and one spread gate counted ($small_gates, $spread_gates)"
if {$failures} {
  puts "cts_small_gates: $failures failed"
  exit 1
}
puts "cts_small_gates: passed"
