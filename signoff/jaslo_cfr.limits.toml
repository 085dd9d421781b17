# Top level: shared logic, ten SRAMs and eight cfr_subcarrier partitions.
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the planned 15,000 of the top's own cells

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 2.0, fakeregfile_128x64 = 2.0 }

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk_core*"]           # the port clock and any copy of it defined at a gate
modes = ["func"]
period_ns = 0.941176           # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_div2*", "fec_clk"]   # on-block divider, forwarded to the FEC
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = ["clk_div4*", "mac_clk"]   # on-block divider, forwarded to the MAC
modes = ["func"]
period_ns = 3.764706
uncertainty_ns = [0.008, 0.113]

[[timing.clock]]
name = ["pclk*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "eq_*"                  # west edge, clk_core
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "fec_*"                 # east edge, clk_div2
modes = ["func"]
input_ns = [0.0, 0.847]
output_ns = [0.0, 0.847]

[[timing.port]]
name = "mac_*"                 # north edge, clk_div4
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "apb_*"                 # south edge, pclk
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# DRIVE AND LOAD, EVERY MODE
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY, FROM THE SUSTAINED WORKLOAD
[[goal]]
figure = "bench_symbols_per_cycle"   # dual-polarization symbols at the FEC egress per clk_core cycle of burst
min = 8.0                            # 8.5 GBd at 1.0625 GHz

[[goal]]
figure = "bench_error_latency_cycles"  # clk_core cycles from eq_sample to eq_error, port registers included
max = 12

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"              # 258.47 x 387.71 um from the utilizations, 1.5 times as tall as wide
min = 99500.0
max = 100213.0
