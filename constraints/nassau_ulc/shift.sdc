# nassau_ulc scan shift mode

# The clock muxes select scan_clk, the SRAM outputs and reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# Scan flops shift from their scan inputs
set_case_analysis 1 [get_ports scan_en]
# The BIST collars are idle during scan
set_case_analysis 0 [get_ports mbist_mode]

source constraints/nassau_ulc/test.tcl
