# Deliberately wrong copies of a placed level and of its starting floorplan

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_level [expr {$::env(LEVEL) eq "ulc_slice"}]

# A port moved to the south edge
set port [expr {$slice_level ? "desc_valid" : "cp_valid"}]
set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
place_pin -pin_name $port -layer M5 -location [list $x 0.12] -pin_size {0.024 0.24} -force_to_die_boundary
puts "moved $port to the south edge"

# A port lifted above the level's top layer, on its own edge
set port [expr {$slice_level ? "cmd_valid" : "ing_valid\[0\]"}]
set layer [expr {$slice_level ? "M7" : "M8"}]
set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {0.08 0.32} -force_to_die_boundary
puts "moved $port to $layer"

# A macro turned
set master_name [expr {$slice_level ? "fakeram_256x64" : "ulc_slice"}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master_name} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    puts "turned [$inst getName] to [$inst getOrient]"
    break
  }
}

# A flop taken off its chain
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    [$scan_input getNet] setDoNotTouch 0
    $scan_input disconnect
    puts "took [$inst getName] off its chain"
    break
  }
}

# At the top, the monitor's keep-out moved 5 um east
if {!$slice_level} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([$box getDX] - 40 * $dbu) < 10 && abs([$box getDY] - 40 * $dbu) < 10} {
      set shift [expr {5 * $dbu}]
      odb::dbBlockage_create $block [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]
      odb::dbBlockage_destroy $blockage
      puts "moved the keep-out 5 um east"
      break
    }
  }
}

write_db $::env(BAD_ODB)

# Every fifth standard cell taken out of the starting floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
foreach net [$floorplan_block getNets] {
  $net setDoNotTouch 0
}
set count 0
foreach inst [$floorplan_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [incr count] % 5 == 0} {
    odb::dbInst_destroy $inst
  }
}
puts "took [expr {$count / 5}] of $count cells out of the starting floorplan"
odb::write_db $floorplan_db $::env(BAD_FLOORPLAN_ODB)
