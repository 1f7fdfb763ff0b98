# ulc_slice scan capture mode

# The top's clock muxes put scan_clk on the core_clk port in test mode.
set clock_name scan_clk
set period 10000
create_clock -name $clock_name -period $period [get_ports core_clk]

# Test mode bypasses the SRAM outputs with scan flops
set_case_analysis 1 [get_ports test_mode]
# Scan flops capture their functional data, which no other mode times at scan_clk with the bypass in place
set_case_analysis 0 [get_ports scan_en]
# The BIST collar is idle during scan
set_case_analysis 0 [get_ports mbist_mode]

source constraints/ulc_slice/common.tcl
