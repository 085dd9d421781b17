include = "signoff/jaslo_cfr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/jaslo_cfr/results/asap7/jaslo_cfr/base/1_synth.v"
odb = "build/flow/jaslo_cfr/results/asap7/jaslo_cfr/base/6_final.odb"
gds = "build/flow/jaslo_cfr/results/asap7/jaslo_cfr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jaslo_cfr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jaslo_cfr.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"
