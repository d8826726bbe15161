# Sign-off of the top level with its four hardened lanes
include = "signoff/catalina_infl.limits.toml"
design = "designs/catalina_infl.json"
patience = 4

[files]
synth = "build/flow/top/results/asap7/catalina_infl/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/catalina_infl/base/6_final.odb"
gds = "build/flow/top/results/asap7/catalina_infl/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/shift.sdc"]

# The hardened lane: its views come from the lane's own flow
[[macro]]
name = "infl_lane"
lef = "build/flow/lane/results/asap7/infl_lane/base/infl_lane.lef"
gds = "build/flow/lane/results/asap7/infl_lane/base/6_final.gds"
lib = { slow = "build/flow/lane/results/asap7/infl_lane/base/infl_lane_slow.lib", typical = "build/flow/lane/results/asap7/infl_lane/base/infl_lane_typical.lib", fast = "build/flow/lane/results/asap7/infl_lane/base/infl_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# Ports that the locked budgets leave out: the function budgets held in scan shift, scan itself, and the
# clocks and resets, which are driven like every other input.
[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tok*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
