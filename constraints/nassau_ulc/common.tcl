# Top margins, boundary and port groups, sourced by every mode after its clocks and case analysis

# Margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port groups by interface
set ingress_inputs [get_ports {ing_valid[*] ing_desc[*]}]
set ingress_outputs [get_ports {ing_ready[*]}]

set cplane_inputs [get_ports {cp_valid cp_req[*]}]
set cplane_outputs [get_ports {cp_ready}]

set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

set command_inputs [get_ports {cmd_ready[*]}]
set command_outputs [get_ports {cmd_valid[*] cmd_data[*]}]

set test_inputs [get_ports {mbist_start scan_in[*]}]
set test_outputs [get_ports {mbist_done mbist_fail scan_out[*]}]

set reset_inputs [get_ports {core_rst_n axi_rst_n}]

source /opt/signoff/sdc.tcl
