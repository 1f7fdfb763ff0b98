# Top floorplan: die from the slice outline, slices, keep-out, rows, taps and ports

set checkpoint $::env(OUT)/1_synth.v
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/scan_replace.tcl

proc um {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Slices by name, u_slice0 to u_slice5
set slice_master [$db findMaster ulc_slice]
if {$slice_master eq "NULL"} {
  error "no ulc_slice view loaded"
}
set slices {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} continue
  if {![regexp {u_slice([0-5])$} [$inst getName] -> index]} {
    error "slice instance [$inst getName] is not named u_sliceN"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 6} {
  error "expected six ulc_slice instances, found [dict size $slices]"
}
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# Die
#
# West column, three slice columns with channels, east margin. South margin,
# lower row, spine, upper row, north margin. Slice origins sit on multiples
# of 0.432 um in x (sites, M3 and M5 tracks) and of two rows in y, so that
# each copy keeps the slice's own track and rail alignment. The column pitch
# is rounded down, because the channels may be at most 12 um wide.
set x_step 0.432
set y_step [expr {2 * $row_height}]
set margin 3.0
set west_column 61.0
set widest_channel 12.0
set spine 46.0
set slice_pitch_x [expr {floor(($slice_width + $widest_channel) / $x_step + 1e-9) * $x_step}]
set channel [expr {$slice_pitch_x - $slice_width}]
set first_column [snap $west_column $x_step]
set lower_row [snap $margin $y_step]
set upper_row [snap [expr {$lower_row + $slice_height + $spine}] $y_step]
set width [snap [expr {$first_column + 2 * $slice_pitch_x + $slice_width + $margin}] $x_step]
set height [snap [expr {$upper_row + $slice_height + $margin}] $y_step]
puts [format "Top die: slice %.3f x %.3f um, die %.3f x %.3f um, slice columns at x = %.3f + k * %.3f, channels %.3f um, rows at y = %.3f and %.3f" \
  $slice_width $slice_height $width $height $first_column $slice_pitch_x $channel $lower_row $upper_row]

set core_margin [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Slices: lower row R0 (slices 3 to 5), upper row MX (slices 0 to 2), so
# that every slice's ports face the spine
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$first_column + $column * $slice_pitch_x}]
  set lower [dict get $slices [expr {3 + $column}]]
  set upper [dict get $slices $column]
  place_macro -macro_name [$lower getName] -location [list $x $lower_row] -orientation R0 -exact
  place_macro -macro_name [$upper getName] -location [list $x $upper_row] -orientation MX -exact
}

# Keep-out for the process and thermal monitor: no cells and no wires on
# M1 to M7, with its lower edge on the spine and 3 um from the west edge
set keepout [list $margin $upper_row [expr {$margin + 40.0}] [expr {$upper_row + 40.0}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}

# Rows are cut back from the keep-out, and from the rows that share a rail
# with it, because tapcell fills every row and the obstruction leaves a tap
# there without rails. A piece shorter than 5 um is dropped.
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
lassign $keepout_dbu keep_left keep_bottom keep_right keep_top
set keep_bottom [expr {$keep_bottom - round($row_height * $dbu)}]
set keep_top [expr {$keep_top + round($row_height * $dbu)}]
set shortest_piece [expr {round(5.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_bottom || [$box yMin] >= $keep_top || [$box xMax] <= $keep_left || [$box xMin] >= $keep_right} continue
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set y [$box yMin]
  set pieces [list [list [$box xMin] $keep_left] [list $keep_right [$box xMax]]]
  odb::dbRow_destroy $row
  set piece_index 0
  foreach piece $pieces {
    lassign $piece start end
    set start [expr {[$box xMin] + int(ceil(double($start - [$box xMin]) / $site_width)) * $site_width}]
    set sites [expr {($end - $start) / $site_width}]
    if {$sites * $site_width < $shortest_piece} continue
    odb::dbRow_create $block ${name}_$piece_index $site $start $y $orient HORIZONTAL $sites $site_width
    incr piece_index
  }
}

# Rows above the upper slices only over the two upper channels and 4.5 um
# either side, where the C-plane and AXI pins stand. Each north port's
# buffer then stands beside its pin, and its net runs down a channel, which
# has rows for repeaters. Over the rest of the strip a buffer would send its
# net along the strip (top run 9: cp_ready 608 ps of wire). Rows of the west
# column stay.
set channel_1 [expr {$first_column + $slice_width}]
set channel_2 [expr {$first_column + $slice_pitch_x + $slice_width}]
set north_reach 4.5
set strip_bottom [expr {round(($upper_row + $slice_height) * $dbu)}]
set strip_west [expr {round($first_column * $dbu)}]
set strip_keep [list [list [expr {round(($channel_1 - $north_reach) * $dbu)}] [expr {round(($channel_1 + $channel + $north_reach) * $dbu)}]] \
                     [list [expr {round(($channel_2 - $north_reach) * $dbu)}] [expr {round(($channel_2 + $channel + $north_reach) * $dbu)}]]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_bottom || [$box xMax] <= $strip_west} continue
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set y [$box yMin]
  set start [$box xMin]
  odb::dbRow_destroy $row
  set pieces [concat [list [list $start $strip_west]] $strip_keep]
  set piece_index 0
  foreach piece $pieces {
    lassign $piece piece_start piece_end
    set piece_start [expr {$start + int(ceil(double($piece_start - $start) / $site_width)) * $site_width}]
    set sites [expr {($piece_end - $piece_start) / $site_width}]
    if {$sites * $site_width < $shortest_piece} continue
    odb::dbRow_create $block ${name}_north_$piece_index $site $piece_start $y $orient HORIZONTAL $sites $site_width
    incr piece_index
  }
}

# Rows and taps around the slices and the keep-out
set slice_halo 1.08
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Ports
#
# Ingress on the west edge, clear of the keep-out. C-plane and AXI on the
# north edge above u_slice1. Commands on the east edge. Clocks, resets and
# test at the mouths of the two lower channels on the south edge.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set ingress [ports_matching {ing_*}]
set control [ports_matching {cp_* s_axil_*}]
set command [ports_matching {cmd_*}]
set south [ports_matching {*clk *rst_n test_mode scan_en scan_in* scan_out* mbist_*}]
set grouped [concat $ingress $control $command $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    error "port [$bterm getName] is in no group"
  }
}

set axi [ports_matching {s_axil_*}]
set cplane [ports_matching {cp_*}]
set axi_stretch [list [expr {$channel_1 - $north_reach + 0.5}] [expr {$channel_1 + $channel + $north_reach - 0.5}]]
set cplane_stretch [list [expr {$channel_2 - $north_reach + 0.5}] [expr {$channel_2 + $channel + $north_reach - 0.5}]]
set_io_pin_constraint -pin_names $ingress -region left:[expr {$lower_row}]-[expr {$upper_row - 1.0}]
set_io_pin_constraint -pin_names $axi -region top:[join $axi_stretch -]
set_io_pin_constraint -pin_names $cplane -region top:[join $cplane_stretch -]
set_io_pin_constraint -pin_names $command -region right:[expr {$lower_row}]-[expr {$height - $margin}]
# A slice's scan pins stand about 47 um from its west edge, so the chains of
# slice columns 1 and 2 (u_slice1, u_slice2, u_slice4, u_slice5) take the
# second channel and those of column 0 and of the top the first. Split by
# name before, scan_in[8] ran from the first channel to u_slice2, about
# 275 um, and missed setup by 40.7 ps at SS (top run 10). The other south
# pins keep their channels: test_mode the second, the rest the first.
set south_1 {}
set south_2 {}
foreach name $south {
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction index]} {
    set slice [expr {$index / 4}]
    if {$slice < 6 && $slice % 3 != 0} {
      lappend south_2 $name
    } else {
      lappend south_1 $name
    }
  } elseif {$name eq "test_mode"} {
    lappend south_2 $name
  } else {
    lappend south_1 $name
  }
}
set_io_pin_constraint -pin_names $south_1 \
  -region bottom:[expr {$channel_1 - 2.0}]-[expr {$channel_1 + $channel + 2.0}]
set_io_pin_constraint -pin_names $south_2 \
  -region bottom:[expr {$channel_2 - 2.0}]-[expr {$channel_2 + $channel + 2.0}]
puts "south pins: [llength $south_1] at the first channel, [llength $south_2] at the second"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 -corner_avoidance 3.0

# The AXI pins stand over the first upper channel, beside the AXI slave,
# and the C-plane pins over the second, beside the distributor and loader.
# They move to M7 in the order that place_pins gave them, spread evenly over
# their stretch on M7 tracks clear of the M7 supply straps (pdn_top.tcl:
# 0.544 um wide, VSS then VDD 0.128 um apart, from 1.0 um past the core's
# corner every 10.8 um). The wire from a pin to its buffer is a few um, so
# the pins take M7's minimum width.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternX 0] track_origin track_count track_step
set strap_first [expr {$core_margin + 1.0}]
set strap_span [expr {2 * 0.544 + 0.128}]
set strap_clear 0.3
set pin_width [expr {double([$m7 getWidth]) / $dbu}]
set pin_length [expr {max(4 * $pin_width, double([$m7 getArea]) / $pin_width)}]
foreach {group stretch} [list $axi $axi_stretch $cplane $cplane_stretch] {
  lassign $stretch region_west region_east
  set tracks {}
  for {set i 0} {$i < $track_count} {incr i} {
    set x [expr {double($track_origin + $i * $track_step) / $dbu}]
    if {$x < $region_west || $x > $region_east} continue
    set phase [expr {fmod($x - $strap_first, 10.8)}]
    if {$phase < 0} { set phase [expr {$phase + 10.8}] }
    if {$phase > 10.8 - $strap_clear || $phase < $strap_span + $strap_clear} continue
    lappend tracks $x
  }
  set ordered {}
  foreach name $group {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes]
    lappend ordered [list $name [[lindex $box 0] xMin]]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set pin_count [llength $ordered]
  if {[llength $tracks] < 2 * $pin_count} {
    error "[llength $tracks] free M7 tracks for $pin_count north pins"
  }
  set used {}
  for {set i 0} {$i < $pin_count} {incr i} {
    set track [expr {int(($i + 0.5) * [llength $tracks] / $pin_count)}]
    lappend used $track
    place_pin -pin_name [lindex $ordered $i 0] -layer M7 -location [list [lindex $tracks $track] [expr {$height - $pin_length / 2}]] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
  }
  if {[llength [lsort -unique $used]] != $pin_count} {
    error "two north pins share an M7 track"
  }
  puts [format "north pins: %d on M7, %d free tracks from %.3f to %.3f um" $pin_count [llength $tracks] $region_west $region_east]
}

write_db $out/2_1_floorplan.odb
