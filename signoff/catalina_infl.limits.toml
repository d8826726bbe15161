# catalina_infl: the top level's limits from the specification.
kind = "block"
kit = "asap7"

# Twice the top estimate of 12,000 cells; the four lanes are hardened and counted at their own level.
cells = 24000

[timing]
# Longest bound on the fabric-to-core crossing and the asynchronous resets: one core period.
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

# Scan shift runs every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Fetch unit interface, on fabric_clk: 500 ps each way.
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Copy engine interfaces, on core_clk: 450 ps each way.
[[timing.port]]
name = "tok*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# See infl_lane.limits.toml for the split of the 3% limit.
[limits]
ir_drop_pct = 1.8

# M8 and M9 carry only power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"
macro_mw = { fakeram_256x128 = 3.0 }

# Sustained tokens per core cycle, lowest lane, on dynamic-Huffman data with tables loaded.
[[goal]]
figure = "bench_tokens_per_cycle"
min = 2.0

# From a word leaving the input buffer to its first token at the block output, worst lane.
[[goal]]
figure = "bench_first_token_latency_cycles"
max = 12

# Outline at RTL freeze: lanes at 53% utilization with width 0.8 of height, 6 um channels and the
# strips, on a 4:1 die (585.36 x 146.34 um).
[[goal]]
figure = "die_area_um2"
max = 85700
