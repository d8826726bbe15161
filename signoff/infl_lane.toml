# Sign-off of the lane partition, hardened once and placed four times
include = "signoff/infl_lane.limits.toml"
design = "designs/infl_lane.json"

[files]
synth = "build/flow/lane/results/asap7/infl_lane/base/1_2_yosys.v"
odb = "build/flow/lane/results/asap7/infl_lane/base/6_final.odb"
gds = "build/flow/lane/results/asap7/infl_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lane/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# The top's input buffers, for the bench that tests the lane where it stands
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# Port budgets of the partition, from the top's allocation of the core cycle (specification, Timing budget).
# Every input is driven by a top-level or neighbouring lane's buffer, and every output drives one pin.
[[timing.port]]
name = "link_in_*"
input_ns = [0.04, 0.86]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "fill_in_*"
input_ns = [0.04, 0.86]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "link_out_*"
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "fill_out_*"
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "tok_*"
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "core_rst_n"
input_ns = [0.04, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "lane_id*"
input_ns = [0.04, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
