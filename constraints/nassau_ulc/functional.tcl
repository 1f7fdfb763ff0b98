# Top clocks and budgets for the modes on core_clk and axi_clk

# Clocks
create_clock -name core_clk -period 943 [get_ports core_clk]

# axi_clk is divided from core_clk off chip and rises with every other core edge. Both clocks
# start at 0 and are timed together, so a path between them gets one core period.
create_clock -name axi_clk -period 1886 [get_ports axi_clk]

source constraints/nassau_ulc/common.tcl

# Phase offset between the two clock pins
# The chip may bring either pin up to 30 ps ahead of the other. The offset is added to the
# uncertainty of the paths that cross between the clocks only, so that paths within one
# clock keep the margins of common.tcl.
set_clock_uncertainty -setup 58 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 58 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 38 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 38 -from [get_clocks axi_clk] -to [get_clocks core_clk]

set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Ingress from the U-plane parser
set_input_delay {*}$core_outside -max 380 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 380 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# C-plane requests from the DU-side parser
set_input_delay {*}$core_outside -max 425 $cplane_inputs
set_input_delay {*}$core_outside -min 0 $cplane_inputs
set_output_delay {*}$core_outside -max 425 $cplane_outputs
set_output_delay {*}$core_outside -min 0 $cplane_outputs

# Commands to the combine banks across the die
set_input_delay {*}$core_outside -max 470 $command_inputs
set_input_delay {*}$core_outside -min 0 $command_inputs
set_output_delay {*}$core_outside -max 470 $command_outputs
set_output_delay {*}$core_outside -min 0 $command_outputs

# AXI4-Lite control, half the axi_clk period each way
set_input_delay {*}$axi_outside -max 943 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 943 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# BIST handshake and scan ports
# These have no budget of their own. Like the AXI ports they get half the period each way.
set_input_delay {*}$core_outside -max 471.5 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 471.5 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# Resets
# core_rst_n is asynchronous and released through ulc_reset_sync. It must reach the synchronizer within one core period.
set_max_delay -ignore_clock_latency 943 -from [get_ports core_rst_n]
# An asynchronous pin has no hold relation to core_clk, so only its hold check is dropped.
set_false_path -hold -from [get_ports core_rst_n]
# axi_rst_n is asynchronous and released through ulc_reset_sync. It must reach the synchronizer within one axi_clk period.
set_max_delay -ignore_clock_latency 1886 -from [get_ports axi_rst_n]
# An asynchronous pin has no hold relation to axi_clk, so only its hold check is dropped.
set_false_path -hold -from [get_ports axi_rst_n]
