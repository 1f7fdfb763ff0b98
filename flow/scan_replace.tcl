# Scan flop replacement
#
# OpenROAD's scan_replace crashes on ASAP7, and odb's swapMaster refuses a
# master with more pins, so each flop is destroyed and created again under
# its own name. Flops with an asynchronous reset (the reset synchronizer
# stages) have no scan twin and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing, so scan flops can't be enabled"
}

# Scan inputs stay low until the chains are stitched after placement. The
# tie net is kept from buffering, which would be thrown away with it.
set tie [odb::dbInst_create $block [$db findMaster $tie_low_master] scan_si_tie]
set scan_tie_net [odb::dbNet_create $block scan_si_tie_low]
[$tie findITerm L] connect $scan_tie_net

set replaced {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Reset synchronizer stages stay out of the chains, whatever flop they map to
  if {[string match -nocase *reset_sync* [$inst getName]] && [regexp {^(DFF|ASYNC)} $master]} {
    lappend kept "[$inst getName] $master"
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] $master"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_tie_net
  dict incr replaced [$twin getName]
}
$scan_tie_net setDoNotTouch 1

set report [open $out/scan_replace.txt w]
puts $report "Scan flops by master"
dict for {master count} $replaced {
  puts $report [format "  %-24s %6d" $master $count]
}
puts $report "Sequential cells left without scan: [llength $kept]"
foreach line [lsort $kept] {
  puts $report "  $line"
}
close $report
puts "Scan replacement: [tcl::mathop::+ 0 {*}[dict values $replaced]] flops, [llength $kept] left without scan"
