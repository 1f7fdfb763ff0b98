# Session setup for the OpenROAD stages: views, corners, design and constraints.
# The caller sets checkpoint to a netlist (.v) or a database (.odb).

source [file dirname [info script]]/platform.tcl
source $platform_dir/liberty_suppressions.tcl

# The kit's RVT FF SIMPLE library is a later revision whose XOR and
# half-adder arcs are split by state, so they don't pair with the SS arcs.
# The warning repeats for every such arc at every read.
suppress_message STA 1111

set design $::env(DESIGN)
set out $::env(OUT)
set_thread_count $::env(THREADS)

# Hardened blocks come as views written by their own level
set blocks [split $::env(BLOCKS)]
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : ""}]

set corners [split $::env(CORNERS)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
  foreach block $blocks {
    read_liberty -corner $corner $block_dir/${block}_$corner.lib
  }
}

if {[file extension $checkpoint] eq ".v"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach block $blocks {
    read_lef $block_dir/$block.lef
  }
  read_verilog $checkpoint
  link_design $design
} else {
  read_db $checkpoint
}

# A constraint that matches nothing stops the run
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*(not found|no valid objects)} $sdc_messages line]} {
  error "$::env(SDC) matches nothing: $line"
}

# Parasitic estimates. Clock nets are estimated on M5, which the tree uses,
# because the platform's average clock resistance is nearly three times M5's.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
