# nassau_ulc constraints for the build

# test_mode and mbist_mode are static pins. Left free, test_mode would be timed as data through
# the clock muxes and every SRAM bypass mux, paths that exist in no mode, so the build holds
# both at 0 as the func mode does.
set_case_analysis 0 [get_ports test_mode]
# mbist_mode only routes the SRAMs to the BIST collars and closes the functional ports
set_case_analysis 0 [get_ports mbist_mode]

source constraints/nassau_ulc/functional.tcl

# scan_en is left free here, not tied by case analysis, so that placement and the tree repair
# the scan shift paths for hold at the functional clock. Every sign-off mode but capture ties it.
# Its hold check at core_clk stays in, so that the build repairs the shift paths for hold.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# scan_en settles between shift and capture, on the 10 ns scan_clk, so its setup at core_clk
# is false. The build meets the top's part of the settle time that the capture mode checks
# instead: 2.0 ns to every pin it drives, each slice's scan_en pin among them, where the slice's
# own tree takes up to 2.0 ns more. The input delay counts from core_clk's mean arrival, so the
# build meets the bound with that latency to spare.
set_max_delay -ignore_clock_latency 2000 -from [get_ports scan_en]
# The slice's timing view has only a hold check on scan_en, and the timer ends no setup path at
# such a pin. An output delay of 0 with no clock makes each slice pin an endpoint of the bound above.
set_output_delay 0 [get_pins u_slice*/scan_en]

# scan_in reaches only the scan inputs of the chains' first flops. The sign-off func and mbist
# modes time it at core_clk with half the period outside (functional.tcl), because the scan flop's
# setup arc from its scan input holds whatever scan_en is, so the build times it the same way and
# repairs it. (Top run 10 had it false here, and sign-off found -40.7 ps on scan_in[8].)

# Resets in the scan modes
# The scan modes time core_rst_n and axi_rst_n like data from 0 at the registers' mean clock
# arrival (test.tcl), which gives each reset synchronizer's flops a removal check at scan_clk. Top
# run 10 missed it by 89.8 ps on axi_rst_n and 42.9 ps on core_rst_n at SS in shift, because the
# functional constraints drop these hold checks and no build stage saw them. The build keeps them,
# against core_clk's mean arrival, so that hold repair gives both pins the delay that the scan
# modes need. The maximum delay of functional.tcl still bounds each pin's path from above.
# In the scan modes scan_clk reaches the axi_clk tree through the axi clock mux, about 45 ps
# slower at SS than the core mux that the reference register sits behind, and the build has no
# scan_clk. On top run 10's database these constraints read -34.5 ps where the shift mode read
# -89.8 ps, so the build's minimum input delay is 60 ps early to cover the difference.
unset_path_exceptions -hold -from [get_ports {core_rst_n axi_rst_n}]
set_input_delay {*}$core_outside -max 0 [get_ports {core_rst_n axi_rst_n}]
set_input_delay {*}$core_outside -min -60 [get_ports {core_rst_n axi_rst_n}]

# AXI inputs in the scan modes
# In shift and capture scan_clk reaches the AXI registers through the AXI clock mux, about 45 ps
# later than the core mux that the reference register sits behind. With the AXI pins beside the AXI
# slave an input's path is only 55 to 75 ps, and top run 12 read -27.2 ps of hold at FF in capture
# on these inputs at global route, where func met. The build gives them a minimum input delay 60 ps
# early against axi_clk's mean arrival, as it does for the reset pins, so that hold repair covers
# the scan modes. The maximum delay of functional.tcl still bounds each input from above.
set_input_delay {*}$axi_outside -min -60 $axi_inputs
