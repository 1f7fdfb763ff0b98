# Slice margins and port budgets, sourced by every mode after its clock and case analysis

# Margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays get a 10% derate instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port groups, west to east along the spine edge
set descriptor_inputs [get_ports {desc_valid desc_data[*] newest_valid newest_symbol[*] front_valid front_stream[*] front_symbol[*]}]
set load_inputs [get_ports {ld_valid ld_last ld_data[*]}]
set register_inputs [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set bist_inputs [get_ports {bist_hold bist_active bist_write bist_read bist_clear bist_addr[*] bist_pattern[*]}]
set command_inputs [get_ports {cmd_ready}]
set reset_inputs [get_ports {rst_n}]
set scan_inputs [get_ports {scan_in[*]}]

set descriptor_outputs [get_ports {desc_ready}]
set load_outputs [get_ports {ld_ready}]
set register_outputs [get_ports {reg_rvalid reg_rdata[*]}]
set status_outputs [get_ports {idle bist_fail[*]}]
set command_outputs [get_ports {cmd_valid cmd_data[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Port budgets
# The top drives every input from a spine register and takes every output into one, with the
# wire between them in its own part of the cycle. Inputs arrive 55% into the cycle and outputs
# must leave by 45%, in every mode and on whichever clock the core_clk port carries.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
set budget [expr {0.55 * $period}]

foreach group [list $descriptor_inputs $load_inputs $register_inputs $bist_inputs $command_inputs $reset_inputs $scan_inputs] {
    set_input_delay {*}$outside -max $budget $group
    set_input_delay {*}$outside -min 0 $group
}

foreach group [list $descriptor_outputs $load_outputs $register_outputs $status_outputs $command_outputs $scan_outputs] {
    set_output_delay {*}$outside -max $budget $group
    set_output_delay {*}$outside -min 0 $group
}
