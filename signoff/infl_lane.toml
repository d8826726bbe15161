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

# Token bits that the format keeps at zero, at four candidates: bits 29:25 of each token, the upper
# kind bit of slots 1 and 2, which never carry the end-of-stream token, and slot 3, which a beat never
# fills. The lanes' statuses stop at 7.
[[allow]]
what = "constant_output"
names = ["stat_error[3]", "tok_data[25]", "tok_data[26]", "tok_data[27]", "tok_data[28]", "tok_data[29]", "tok_data[57]", "tok_data[58]", "tok_data[59]", "tok_data[60]", "tok_data[61]", "tok_data[63]", "tok_data[89]", "tok_data[90]", "tok_data[91]", "tok_data[92]", "tok_data[93]", "tok_data[95]", "tok_data[96]", "tok_data[97]", "tok_data[98]", "tok_data[99]", "tok_data[100]", "tok_data[101]", "tok_data[102]", "tok_data[103]", "tok_data[104]", "tok_data[105]", "tok_data[106]", "tok_data[107]", "tok_data[108]", "tok_data[109]", "tok_data[110]", "tok_data[111]", "tok_data[112]", "tok_data[113]", "tok_data[114]", "tok_data[115]", "tok_data[116]", "tok_data[117]", "tok_data[118]", "tok_data[119]", "tok_data[120]", "tok_data[121]", "tok_data[122]", "tok_data[123]", "tok_data[124]", "tok_data[125]", "tok_data[126]", "tok_data[127]"]
reason = "the token format and the status codes leave these bits at zero (interface, Tokens and End-of-stream status)"

# The lane needs no test-mode logic: every register has a synchronous reset and every clock gate's
# test enable is scan_en, so scan_mode only stands at the port for the top's wiring.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "no register or gate of the lane depends on test mode; the port keeps the lane's pins those of the specification"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# Port budgets of the partition, from the top's allocation of the core cycle (specification, Timing budget).
# Every input is driven by a top-level or neighbouring lane's buffer, and every output drives one pin.
[[timing.port]]
name = "link_in_*"
input_ns = [0.04, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Link data comes from an input buffer's output, the control bits from registers
[[timing.port]]
name = "link_in_data*"
input_ns = [0.04, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "fill_in_*"
input_ns = [0.04, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "link_out_*"
output_ns = [0.0, 0.01]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "fill_out_*"
output_ns = [0.0, 0.01]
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
