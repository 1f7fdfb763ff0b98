# Slice partition, hardened once and placed six times in nassau_ulc
include = "signoff/ulc_slice.limits.toml"
design = "designs/ulc_slice.json"

[files]
synth = "build/ulc_slice/1_synth.v"
odb = "build/ulc_slice/6_final.odb"
gds = "build/ulc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulc_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulc_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ulc_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ulc_slice/mbist.sdc"]

# Scan capture runs on the tester clock like shift, with the same margins.
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets: inputs arrive 55% into the period, outputs leave by 45% of it
[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The kit's model ORs each write into the old word; ours writes it.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched after synthesis; the RTL ties scan_out low"

# The slice is tested where it stands, by the top's bench.
[power]
workload = "test=workload"
