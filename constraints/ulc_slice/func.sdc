# ulc_slice functional mode

set clock_name core_clk
set period 943
create_clock -name $clock_name -period $period [get_ports core_clk]

# Test controls are tied off outside the test modes
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# The SRAMs belong to the functional logic, not to the BIST collar
set_case_analysis 0 [get_ports mbist_mode]

source constraints/ulc_slice/common.tcl
