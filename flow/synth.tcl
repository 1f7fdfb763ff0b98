# Synthesis of one level to the ASAP7 cells, flattened

yosys -import
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out $::env(OUT)
set period_ps $::env(CLOCK_PERIOD_PS)
set slow_libs [corner_libs SS]

# Cell and SRAM views as black boxes
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module [split $::env(BLACKBOXES)] {
  lappend slang_args --blackboxed-module $module
}
foreach parameter [split [expr {[info exists ::env(PARAMS)] ? $::env(PARAMS) : ""}]] {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The level is flattened before mapping, because abc times each submodule
# as if its inputs arrived at time 0 and so builds slow ripple compares.
# Black boxes (the SRAMs, and the slices at the top) stay as they are.
flatten

# Generic synthesis
synth -top $design -noabc
opt -purge

# Flops are named after their outputs before mapping, so that equivalence
# checking and scan reports can follow them back to the RTL.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
yosys rename -wire -suffix _reg {t:$_*DLATCH*}

set dont_use_args {}
foreach cell [concat $dont_use_cells SDF* ICG*] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib_lvt_ss {*}$dont_use_args
opt

# Mapping for delay over all three flavours
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $buffer_master"
puts $constraints "set_load 3.9"
close $constraints

set liberty_args {}
foreach lib $slow_libs {
  if {$lib ne $sram_lib} { lappend liberty_args -liberty $lib }
}
abc -D $period_ps -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_master H -locell {*}$tie_low_master L
insbuf -buf {*}$buffer_master A Y

# Reports and netlist
tee -o $out/synth_check.txt check
set stat_args {}
foreach lib $slow_libs { lappend stat_args -liberty $lib }
tee -o $out/synth_stat.txt stat {*}$stat_args
tee -q -o $out/synth_stat.json stat -json {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# A black-boxed module keeps its parameters on every instance, which
# OpenROAD's reader rejects. The hardened views have none, so they go.
set netlist_file [open $out/1_synth.v]
set netlist [read $netlist_file]
close $netlist_file
foreach module [split $::env(BLACKBOXES)] {
  regsub -all "(\n +$module) #\\((\n +\\.\\w+\\(\[^()\n\]*\\),?)+\n +\\) " $netlist {\1 } netlist
}
set netlist_file [open $out/1_synth.v w]
puts -nonewline $netlist_file $netlist
close $netlist_file
