include = "signoff/cfr_subcarrier.limits.toml"
design = "designs/cfr_subcarrier.json"

[files]
synth = "build/flow/cfr_subcarrier/results/asap7/cfr_subcarrier/base/1_synth.v"
odb = "build/flow/cfr_subcarrier/results/asap7/cfr_subcarrier/base/6_final.odb"
gds = "build/flow/cfr_subcarrier/results/asap7/cfr_subcarrier/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfr_subcarrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_subcarrier.shift.sdc"]

# PORT BUDGETS
# Derived in the constraints note: the top's registers face every partition port one clk_core
# period away, with clk_core delivered early by the partition's own insertion.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

# MACROS OF THE TOP, FOR THE BENCH
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
