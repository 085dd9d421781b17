include = "signoff/jaslo_cfr.limits.toml"
design = "design.json"
# The top is timed and simulated flat with all eight partitions.
patience = 4

[files]
synth = "build/flow/jaslo_cfr/results/asap7/jaslo_cfr/base/1_2_yosys.v"
odb = "build/flow/jaslo_cfr/results/asap7/jaslo_cfr/base/6_final.odb"
gds = "build/flow/jaslo_cfr/results/asap7/jaslo_cfr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jaslo_cfr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jaslo_cfr.shift.sdc"]

# MACROS
# The partition is timed by its routed views. CI builds only the placed ones
# and runs the early check with -D partition_views pointing at them.
[vars]
partition_views = "build/flow/cfr_subcarrier/views"

[[macro]]
name = "cfr_subcarrier"
lef = "$partition_views/cfr_subcarrier.lef"
gds = "build/flow/cfr_subcarrier/results/asap7/cfr_subcarrier/base/6_final.gds"
lib = { slow = "$partition_views/cfr_subcarrier_slow.lib", typical = "$partition_views/cfr_subcarrier_typ.lib", fast = "$partition_views/cfr_subcarrier_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# SCAN
# The chains carry nothing in func. Their ports keep the small budget of the
# functional constraints, so that they are timed without an exception.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next; they feed only scan inputs"
