# nassau_ulc functional mode

# The clock muxes select core_clk and axi_clk, and the reset synchronizers are in the path
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# The SRAMs belong to the functional logic, not to the BIST collars
set_case_analysis 0 [get_ports mbist_mode]

source constraints/nassau_ulc/functional.tcl
