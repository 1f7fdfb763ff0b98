# Flat timing of nassau_ulc through its six slices, one mode and one corner a session

# MODE, CORNER, TOP_NETLIST, SLICE_NETLIST, TOP_SPEF, SLICE_SPEF, SDC_ROOT and
# REPORTS come from the environment. PARASITICS=none runs without SPEF, for
# placed netlists only. The driver reads the FIGURE and ERROR lines.

proc figure {key value} {
  puts "FIGURE $key $value"
}

proc stop {message} {
  puts "ERROR $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  stop "$name is not set"
}

set mode [setting MODE]
set corner [setting CORNER]
set top_netlist [setting TOP_NETLIST]
set slice_netlist [setting SLICE_NETLIST]
set sdc_root [file normalize [setting SDC_ROOT [pwd]]]
set reports [setting REPORTS]
set parasitics [setting PARASITICS spef]
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}
file mkdir $reports

if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
source [file dirname [file normalize [info script]]]/../flow/platform.tcl

# Libraries of the corner
suppress_msg 1111 1212
if {$corner ni {ss tt ff}} { stop "no corner '$corner'" }
# The kit's clock gates (ICGx*) carry their clock arc only "when (ENA) +
# (!ENA * SE)"; with SE held at 1 by the scan modes' case analysis OpenSTA
# passes no rising edge through them and leaves every register behind a gate
# untimed (on top run 13's top alone: shift hold +9.3 ps at SS with the kit's
# files, -17.6 ps without the condition, as sign-off reads them). The
# sequential libraries are read from copies whose clock arcs (one in each of
# the ten gates) go without it, as sign-off's copies do, written into REPORTS.
proc seq_copy {path} {
  set name [file tail $path]
  if {![string match *_SEQ_* $name]} { return $path }
  set copy $::reports/$name
  if {[catch {
    set channel [open $path]
    set text [read $channel]
    close $channel
  } message]} { stop "can't read $path: $message" }
  set count [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {$count == 0} { stop "no clock gate condition in $path" }
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "$name read without the clock gates' condition ($count arcs)"
  return $copy
}
foreach lib [corner_libs [string toupper $corner]] {
  set lib [seq_copy $lib]
  if {[catch {read_liberty $lib} message]} { stop "can't read $lib: $message" }
}

# Both netlists, linked flat
foreach netlist [list $top_netlist $slice_netlist] {
  if {![file readable $netlist]} { stop "no netlist $netlist" }
  if {[catch {read_verilog $netlist} message]} { stop "can't read $netlist: $message" }
}
if {[catch {link_design nassau_ulc} message]} { stop "link failed: $message" }

# Cells without Liberty become black boxes. Only physical cells may do so,
# and the slices must be linked as the slice netlist's module.
set physical_masters {TAPCELL_* FILLER* DECAP* FILLCELL*}
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ne "NULL" && [get_property $cell liberty_cell] ne ""} continue
  set master [get_property $cell ref_name]
  set physical 0
  foreach pattern $physical_masters {
    if {[string match $pattern $master]} { set physical 1 }
  }
  if {!$physical} { stop "[get_full_name $cell] ($master) has no Liberty" }
  dict incr black_boxes $master
}
dict for {master count} $black_boxes {
  puts "physical cells without timing: $count $master"
}

set registers [all_registers -cells]
set slice_registers {}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "ulc_slice"} {
    stop "$slice is not a linked ulc_slice"
  }
  dict set slice_registers $slice 0
}
set top_registers 0
foreach cell $registers {
  set name [get_full_name $cell]
  set slice [lindex [split $name /] 0]
  if {[dict exists $slice_registers $slice]} {
    dict incr slice_registers $slice
  } else {
    incr top_registers
  }
}
figure cells [llength [get_cells -hierarchical *]]
figure registers_top $top_registers
dict for {slice count} $slice_registers {
  figure registers_$slice $count
  if {$count == 0 || $count != [dict get $slice_registers u_slice0]} {
    stop "$slice has $count registers against [dict get $slice_registers u_slice0] in u_slice0"
  }
}

# Parasitics, the slice's once for every instance
if {$parasitics eq "none"} {
  puts "WARNING no parasitics: wires are not counted"
  figure parasitics none
} else {
  set top_spef [setting TOP_SPEF]
  set slice_spef [setting SLICE_SPEF]
  foreach spef [list $top_spef $slice_spef] {
    if {![file readable $spef]} { stop "no SPEF $spef" }
  }
  if {[catch {read_spef $top_spef} message]} { stop "can't read $top_spef: $message" }
  foreach slice $slices {
    if {[catch {read_spef -path $slice $slice_spef} message]} { stop "can't read $slice_spef for $slice: $message" }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "unparsed parasitic annotation report: [string range $annotation 0 300]"
  }
  set channel [open $reports/annotation.rpt w]
  puts $channel $annotation
  close $channel

  # A driver with no load (a dummy clock load, an unused port) has no
  # parasitics to annotate, so only drivers that reach a load count.
  set loaded 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (\S+)} $line -> section]} continue
    if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {![llength $pin] && [llength $port]} { catch {set pin [sta::get_port_pin $port]} }
    if {![llength $pin] || $pin eq "NULL"} {
      incr loaded
      puts "unannotated driver $name not found"
      continue
    }
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    set loads 0
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr loads }
    }
    $edges finish
    if {$loads} {
      incr loaded
      if {$loaded <= 10} { puts "unannotated driver with loads: $name" }
    }
  }
  figure parasitics spef
  figure unannotated_drivers $loaded
  figure unannotated_drivers_without_loads [expr {$unannotated - $loaded}]
  if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    figure partially_annotated_drivers $partial
  }
}

# Constraints of the mode, read from the project's root with the tree built
set ::clock_tree_built 1
set sdc $sdc_root/constraints/nassau_ulc/$mode.sdc
if {![file readable $sdc]} { stop "no SDC $sdc" }
cd $sdc_root
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} { stop "$sdc: $message" }
if {[regexp {Warning[^\n]*(not found|no valid objects)[^\n]*} $sdc_messages line]} {
  stop "$sdc matches nothing: $line"
}

# The slice's own SDC derates its SRAMs by 10% because they have only a
# typical view. The top SDC never sees them, so we add that here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_propagated_clock [all_clocks]

# Every slice must be clocked in this mode
set clocked {}
foreach cell [all_registers -cells -clock [all_clocks]] {
  dict incr clocked [lindex [split [get_full_name $cell] /] 0]
}
foreach slice $slices {
  set count [expr {[dict exists $clocked $slice] ? [dict get $clocked $slice] : 0}]
  figure clocked_$slice $count
  if {$count == 0} { stop "no register of $slice has a clock in $mode" }
}

# Worst slack, total negative slack and failing endpoints
foreach {check side} {setup max hold min} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 2
  report_tns -$side -digits 2
  set text [sta::redirect_string_end]
  if {![regexp {worst slack \S+ (-?[0-9.]+|INF|-INF)} $text -> slack]} {
    stop "unparsed $check slack: $text"
  }
  if {![regexp {tns \S+ (-?[0-9.]+)} $text -> tns]} {
    stop "unparsed $check tns: $text"
  }
  figure ${check}_slack $slack
  figure ${check}_tns $tns

  set failing [sta::endpoint_violation_count $side]
  figure ${check}_failing $failing

  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 2
  set ends [sta::redirect_string_end]
  foreach line [split $ends "\n"] {
    if {[regexp {^\s*(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(?:\s+\(\w+\))?\s*$} $line -> endpoint required arrival path_slack]} {
      figure ${check}_end "$path_slack $endpoint"
    }
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout input_pin} \
    -digits 2 > $reports/${check}.rpt
}

# Clock arrival at every sink of core_clk
#
# A sink is a register or SRAM clock pin whose register passes no clock on.
# Its figure is the mean of early and late arrival of the rising source edge,
# since the +-5% derate would count twice in a max-minus-min skew.
proc passes_clock {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set passes 0
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} { set passes 1 }
  }
  $edges finish
  return $passes
}

proc arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
      if {$name ne $clock || $mark ne "^"} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
    }
    $paths finish
  }
  return $found
}

if {[info exists ::env(CLOCK)] && $::env(CLOCK) ne ""} {
  set clock $::env(CLOCK)
  if {![llength [get_clocks -quiet $clock]]} { stop "no clock $clock in $mode" }
  set pins [all_registers -clock_pins -clock $clock]
  foreach sram [get_cells -hierarchical * -filter "ref_name==fakeram_256x64"] {
    lappend pins {*}[get_pins [get_full_name $sram]/clk]
  }
  set sinks {}
  set skipped 0
  set blank 0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} continue
    if {[passes_clock $pin]} {
      incr skipped
      continue
    }
    set early [arrival $pin $clock min]
    set late [arrival $pin $clock max]
    if {$early eq "" || $late eq ""} {
      incr blank
      puts "no arrival of $clock at $name"
      continue
    }
    dict set sinks $name [list [expr {($early + $late) / 2.0}] $early $late]
  }
  if {$blank} { stop "$blank sinks of $clock have no arrival" }
  if {[dict size $sinks] == 0} { stop "$clock reaches no sink" }

  set ranked [lsort -real -index 1 [lmap {name times} $sinks { list $name [lindex $times 0] [lindex $times 2] }]]
  set sram_count [llength [lsearch -all [dict keys $sinks] */clk]]
  figure clock_sinks [dict size $sinks]
  figure clock_sram_sinks $sram_count
  figure clock_gates_skipped $skipped
  set earliest [lindex $ranked 0]
  set latest [lindex $ranked end]
  figure clock_insertion [format %.1f [lindex $latest 1]]
  figure clock_insertion_late [format %.1f [tcl::mathfunc::max {*}[lmap item $ranked { lindex $item 2 }]]]
  figure clock_earliest [format %.1f [lindex $earliest 1]]
  figure clock_skew [format %.1f [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
  foreach item [lrange $ranked end-4 end] {
    figure clock_late_sink "[format %.1f [lindex $item 1]] [lindex $item 0]"
  }
  foreach item [lrange $ranked 0 4] {
    figure clock_early_sink "[format %.1f [lindex $item 1]] [lindex $item 0]"
  }

  # Spread by level, and OpenSTA's own skew over timed pairs for comparison
  set levels {}
  foreach item $ranked {
    set slice [lindex [split [lindex $item 0] /] 0]
    set level [expr {[string match u_slice* $slice] ? $slice : "top"}]
    dict lappend levels $level [lindex $item 1]
  }
  dict for {level times} $levels {
    figure clock_level "$level [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]]"
  }
  set skew_report ""
  foreach check {setup hold} {
    sta::redirect_string_begin
    set failed [catch {report_clock_skew -$check -digits 1} message]
    append skew_report [sta::redirect_string_end]
    if {$failed} { append skew_report "report_clock_skew -$check: $message\n" }
  }
  set in_clock 0
  foreach line [split $skew_report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> name]} { set in_clock [expr {$name eq $clock}] }
    if {$in_clock && [regexp {^\s*(-?[0-9.]+) setup skew} $line -> opensta_skew]} {
      figure clock_skew_opensta_setup $opensta_skew
      break
    }
  }
  set channel [open $reports/clock.rpt w]
  puts $channel $skew_report
  foreach item $ranked {
    puts $channel [format "%8.1f %8.1f %s" [lindex $item 1] [lindex $item 2] [lindex $item 0]]
  }
  close $channel
}

puts "DONE $mode $corner"
exit 0
