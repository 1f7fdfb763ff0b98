# Top level with six hardened slices
kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000 of the top's own logic

[limits]
ir_drop_pct = 2.0              # top share of 3% at 1.25 times the virus load (2.4% at the load)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ingress from the U-plane parser
[[timing.port]]
name = ["ing_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# C-plane requests from the DU-side parser
[[timing.port]]
name = ["cp_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Commands to the combine banks across the die
[[timing.port]]
name = ["cmd_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AXI4-Lite control, half of the axi_clk period each way
[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Block throughput in the sustained workload: one descriptor per cycle per slice
[[goal]]
figure = "bench_descriptors_per_cycle"
min = 6.0

# Outline from six slices at 53% starting utilization, the spine and 12 um channels,
# fixed at RTL freeze (320.976 x 279.720 um, 1.147:1)
[[goal]]
figure = "die_area_um2"
max = 89784
