# infl_lane: the lane partition's limits from the specification.
# Port budgets of the partition follow from the top's allocation and stay in the project's own configuration.
kind = "block"
kit = "asap7"

# Twice the lane estimate of 22,000 cells; synthesis settings alone move the count by half.
cells = 44000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Scan shift runs every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Static drop is linear in current: 3% at 1.25 times the virus power is 2.4% at the virus power,
# shared as 0.6% in the lane and 1.8% in the top, since the two levels' drops add.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# IR is signed off on the power virus, with each SRAM read every cycle.
[power]
workload = "test=virus"
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 1.2 }

# Sustained tokens per core cycle, lowest lane, on dynamic-Huffman data with tables loaded.
[[goal]]
figure = "bench_tokens_per_cycle"
min = 2.0
