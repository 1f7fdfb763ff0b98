# nassau_ulc memory BIST mode

# Memory BIST runs on the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# The SRAMs take address, data and enables from the BIST collars
set_case_analysis 1 [get_ports mbist_mode]

source constraints/nassau_ulc/functional.tcl
