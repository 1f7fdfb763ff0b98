# nassau_ulc scan capture mode

# The clock muxes select scan_clk, the SRAM outputs and reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# The BIST collars are idle during scan
set_case_analysis 0 [get_ports mbist_mode]

source constraints/nassau_ulc/test.tcl

# scan_en settle time
# scan_en is left free in this mode only, so that its settle time between shift and capture is
# checked. The scan flops still capture their functional data, which no other mode times with
# the bypasses in place, and their shift paths are timed as in the shift mode.
# The tester changes scan_en only between shift and capture, so it is bounded like an
# asynchronous input, whatever the clock latency: 2.0 ns from the pin to every scan enable and
# clock gate test enable of the top and to each slice's scan_en pin, from which the slice's own
# tree takes up to 2.0 ns more (4.0 ns flat). The input delay of 0 at the ideal scan_clk edge only
# gives the timer a clocked arrival, without which every scan enable would be listed as
# unconstrained.
set_input_delay -clock scan_clk 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency 2000 -from [get_ports scan_en]
# The slice's timing view has only a hold check on scan_en, and the timer ends no setup path at
# such a pin. An output delay of 0 with no clock makes each slice pin an endpoint of the bound above.
set_output_delay 0 [get_pins u_slice*/scan_en]
# scan_en is steady for many scan_clk periods around each change, so it has no hold relation
# to scan_clk.
set_false_path -hold -from [get_ports scan_en]
