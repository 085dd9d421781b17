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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address of word registers; bits 1:0 are ignored, as the interface states"

# CROSSINGS
# pclk is asynchronous to the clk_core family. Requests and acknowledges cross
# through two-flop synchronizers in a four-phase handshake, and the words that
# they carry are held until the other side has seen the handshake. Slot and
# status words reach pclk Gray-coded or held by the same handshake.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.u_core_regs.acknowledge", "u_apb_regs.u_core_regs.cfg_sched_last",
        "u_apb_regs.u_core_regs.timer_active", "u_context.u_arbiter.clear_busy",
        "u_context.u_schedule.entry_gray"]
reason = "handshake requests and acknowledges, and status bits or Gray counts that are read through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_mailbox_write", "u_apb_regs.request_context", "u_apb_regs.request_write",
        "u_apb_regs.request_select", "u_apb_regs.request_data", "u_apb_regs.u_core_regs.mailbox_data",
        "u_apb_regs.u_core_regs.response_data", "u_apb_regs.u_core_regs.response_error"]
reason = "words held by their side of the four-phase handshake until the other side has taken them on the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_pclk.stage1", "u_reset_pclk.stage2"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.stage1", "u_reset_core.stage2", "u_reset_div*.stage*", "u_clock_gen.u_run_sync.stage1"]
modes = ["func"]
reason = "core reset, released through a synchronizer in each domain of the clk_core family and the divider's run synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.stage2"]
modes = ["func"]
reason = "the core domain's synchronized reset, which the pclk side sees only through its own synchronizer"
