# Slice floorplan: outline, SRAMs, rows, taps and ports

set checkpoint $::env(OUT)/1_synth.v
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/scan_replace.tcl

# Outline
#
# The core holds the standard cells after scan replacement at the starting
# utilization, plus the SRAMs. The plan's 75 x 110 um sets the shape. The
# top places the copies at multiples of 0.432 um, the common step of the
# sites (0.054) and the M3 and M5 tracks. The width is 0.108 um over such a
# multiple, so that the channels between copies come out at 11.988 um, the
# widest the grid allows within the plan's 12 um. The height is an even
# number of rows so that a mirrored copy keeps its rails. Two rows of
# margin all round let the outer rails take vias inside the die. The outline
# so derived at RTL freeze (77.436 x 113.400 um) is held, because the top's
# die is built on it. Later RTL changes raise the starting utilization
# instead, which the floorplan check keeps within one point of 53%.
set utilization 0.53
set aspect [expr {110.0 / 75.0}]
set margin [expr {2 * $row_height}]
set srams {}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$cell_area / $utilization + $sram_area}]
set width_step 0.432
set width_excess 0.108
set height_step [expr {2 * $row_height}]
set derived_width [expr {ceil((sqrt($core_area / $aspect) + 2 * $margin - $width_excess) / $width_step) * $width_step + $width_excess}]
set derived_height [expr {ceil(($core_area / ($derived_width - 2 * $margin) + 2 * $margin) / $height_step) * $height_step}]
set width 77.436
set height 113.400
set start_utilization [expr {100.0 * $cell_area / (($width - 2 * $margin) * ($height - 2 * $margin) - $sram_area)}]
puts [format "Slice outline: cells %.1f um2 / %.2f + SRAMs %.1f um2 = %.1f um2 gives %.3f x %.3f um; held at %.3f x %.3f um, starting utilization %.1f%%" \
  $cell_area $utilization $sram_area $core_area $derived_width $derived_height $width $height $start_utilization]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs flush with the south edge of the core in its two corners, pins
# facing inward. Their pins sit on the west edge of the master, so the west
# bank is mirrored.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  error "expected two $sram_master instances, found [llength $srams]"
}
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
# place_macro moves each SRAM onto the M4 track grid of its pins. At the
# margin's exact height the router found no path to some of them (DRT-0255).
place_macro -macro_name [[lindex $srams 0] getName] -location [list $margin $margin] -orientation MY
place_macro -macro_name [[lindex $srams 1] getName] -location [list [expr {$width - $margin - $sram_width}] $margin] -orientation R0

# Rows and taps. The halo keeps cells off the SRAM edges, which leaves room
# to reach the pin column on the inner side.
set sram_halo 1.08
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Ports on the north edge, grouped west to east. The clock and reset sit
# between the load and register groups, which puts them near the middle.
set port_groups {
  descriptor {desc_* front_*}
  load {ld_*}
  clock {core_clk rst_n}
  register {reg_* newest_* idle}
  test {bist_* test_mode scan_en mbist_mode scan_in* scan_out*}
  command {cmd_*}
}
set placed {}
set ordered {}
dict for {group patterns} $port_groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $placed} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $name
        lappend placed $name
        break
      }
    }
  }
  lappend ordered [lsort -dictionary $members]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports in no group: $unplaced"
}

# Each port takes one slot of whole M5 tracks, and a gap of eight slots
# separates the groups.
set track_pitch 0.048
set track_offset 0.012
set gap_slots 8
set edge_margin 2.0
set slots [expr {[llength $placed] + $gap_slots * ([llength $ordered] - 1)}]
set slot_tracks [expr {int(($width - 2 * $edge_margin) / $track_pitch / $slots)}]
set pin_length 0.240
set pin_y [expr {$height - $pin_length / 2}]
set track [expr {int(ceil(($edge_margin - $track_offset) / $track_pitch))}]
foreach members $ordered {
  foreach name $members {
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $pin_y] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    incr track $slot_tracks
  }
  incr track [expr {$gap_slots * $slot_tracks}]
}

write_db $out/2_1_floorplan.odb
