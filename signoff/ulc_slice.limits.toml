# Slice partition: six copies placed in the top
kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000

[limits]
ir_drop_pct = 0.4              # slice share of 3% at 1.25 times the virus load (2.4% at the load)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.0 }    # SRAM estimate, the model has no power

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at the 53% starting utilization, fixed at RTL freeze (77.436 x 113.400 um)
[[goal]]
figure = "die_area_um2"
max = 8782
