# ulc_slice memory BIST mode

set clock_name core_clk
set period 943
create_clock -name $clock_name -period $period [get_ports core_clk]

# Memory BIST runs on the functional clock
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# The SRAMs take address, data and enables from the BIST collar
set_case_analysis 1 [get_ports mbist_mode]

source constraints/ulc_slice/common.tcl
