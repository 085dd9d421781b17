# Recovery partition, hardened once and placed eight times in jaslo_cfr.
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk_core*"]           # the port clock and any virtual copy for port budgets
modes = ["func"]
period_ns = 0.941176           # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.300]
