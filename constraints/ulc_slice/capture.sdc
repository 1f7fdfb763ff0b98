# ulc_slice scan capture mode

# The top's clock muxes put scan_clk on the core_clk port in test mode.
set clock_name scan_clk
set period 10000
create_clock -name $clock_name -period $period [get_ports core_clk]

# Test mode bypasses the SRAM outputs with scan flops
set_case_analysis 1 [get_ports test_mode]
# The BIST collar is idle during scan
set_case_analysis 0 [get_ports mbist_mode]

source constraints/ulc_slice/common.tcl

# scan_en settle time
# scan_en is left free in this mode only, so that its settle time between shift and capture is
# checked. The scan flops still capture their functional data, which no other mode times at
# scan_clk with the bypass in place, and their shift paths are timed as in the shift mode.
# scan_en changes only between shift and capture, so it is bounded like an asynchronous input:
# the slice's share of the 4.0 ns from the top's pin is 2.0 ns from its own pin to every scan
# enable and clock gate test enable, whatever the clock latency. The input delay of 0 at the ideal clock edge only
# gives the timer a clocked arrival, without which every scan enable would be listed as unconstrained.
set_input_delay -clock $clock_name 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency 2000 -from [get_ports scan_en]
# scan_en is steady for many scan_clk periods around each change, so it has no hold relation
# to scan_clk.
set_false_path -hold -from [get_ports scan_en]
