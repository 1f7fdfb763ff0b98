# ulc_slice constraints for the build

set clock_name core_clk
set period 943
create_clock -name $clock_name -period $period [get_ports core_clk]

# test_mode and mbist_mode are static pins. Left free, test_mode would be timed as data through
# every SRAM bypass mux, a path that never exists in any mode, so the build holds both at 0.
set_case_analysis 0 [get_ports test_mode]
# mbist_mode only selects the BIST collar for the SRAM pins and holds the logic in reset
set_case_analysis 0 [get_ports mbist_mode]

source constraints/ulc_slice/common.tcl

# scan_en is left free here, not tied by case analysis, so that placement and the tree repair
# the scan shift paths for hold at the functional clock. The sign-off modes tie it.
set_input_delay {*}$outside -max $budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan_en is static at core_clk in every mode: the func and mbist modes hold it at 0, and it only
# changes in the scan modes, which time it on the 10 ns scan_clk. Its setup at core_clk is therefore
# false, while its hold check stays in, so that the build repairs the shift paths for hold.
set_false_path -setup -from [get_ports scan_en]
