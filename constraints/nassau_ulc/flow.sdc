# nassau_ulc constraints for the build

# test_mode and mbist_mode are static pins. Left free, test_mode would be timed as data through
# the clock muxes and every SRAM bypass mux, paths that exist in no mode, so the build holds
# both at 0 as the func mode does.
set_case_analysis 0 [get_ports test_mode]
# mbist_mode only routes the SRAMs to the BIST collars and closes the functional ports
set_case_analysis 0 [get_ports mbist_mode]

source constraints/nassau_ulc/functional.tcl

# scan_en is left free here, not tied by case analysis, so that placement and the tree repair
# the scan shift paths for hold at the functional clock. The sign-off modes tie it.
set_input_delay {*}$core_outside -max 471.5 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# scan_en is static at core_clk in every mode: the func and mbist modes hold it at 0, and it only
# changes in the scan modes, which time it on the 10 ns scan_clk. Its setup at core_clk is therefore
# false, while its hold check stays in, so that the build repairs the shift paths for hold.
set_false_path -setup -from [get_ports scan_en]

# scan_in reaches only the scan inputs of the chains' first flops, which capture it only while
# scan_en is high. Shift is timed in the shift mode on the 10 ns scan_clk, and the func and mbist
# modes hold scan_en at 0, so setup at core_clk is false here too. The hold check stays in.
set_false_path -setup -from [get_ports {scan_in[*]}]
