# Sign-off of the top level with its four hardened lanes
include = ["signoff/catalina_infl.limits.toml", "signoff/catalina_infl.bumps.toml"]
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

# Token bits that the format keeps at zero at four candidates: bits 29:25 of each token, the upper kind
# bit of slots 1 and 2, which never carry the end-of-stream token, and slot 3, which a beat never fills.
[[allow]]
what = "constant_output"
names = ["tok*_data[25]", "tok*_data[26]", "tok*_data[27]", "tok*_data[28]", "tok*_data[29]", "tok*_data[57]", "tok*_data[58]", "tok*_data[59]", "tok*_data[60]", "tok*_data[61]", "tok*_data[63]", "tok*_data[89]", "tok*_data[90]", "tok*_data[91]", "tok*_data[92]", "tok*_data[93]", "tok*_data[95]", "tok*_data[96]", "tok*_data[97]", "tok*_data[98]", "tok*_data[99]", "tok*_data[100]", "tok*_data[101]", "tok*_data[102]", "tok*_data[103]", "tok*_data[104]", "tok*_data[105]", "tok*_data[106]", "tok*_data[107]", "tok*_data[108]", "tok*_data[109]", "tok*_data[110]", "tok*_data[111]", "tok*_data[112]", "tok*_data[113]", "tok*_data[114]", "tok*_data[115]", "tok*_data[116]", "tok*_data[117]", "tok*_data[118]", "tok*_data[119]", "tok*_data[120]", "tok*_data[121]", "tok*_data[122]", "tok*_data[123]", "tok*_data[124]", "tok*_data[125]", "tok*_data[126]", "tok*_data[127]"]
reason = "the token format leaves these bits at zero (interface, Tokens), and the top ties them"

# Clock-domain crossings (specification, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray"]
reason = "the crossing FIFO's pointers cross in Gray code into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].value"]
reason = "FIFO words are read in the core domain only under the synchronized write pointer, two core cycles after they were written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_core.stage1", "u_reset.u_core_core.sync_rst_n", "u_reset.u_fabric_core.stage1", "u_reset.u_fabric_core.sync_rst_n"]
reason = "the core reset is asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_reset.u_fabric_fabric.stage1", "u_reset.u_fabric_fabric.sync_rst_n"]
reason = "the fabric reset is asserted asynchronously and released through a synchronizer in the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_reset.u_core_request.stage1", "u_reset.u_core_fabric.stage1"]
reason = "the core domain takes both resets as data (the stream cut and the clear of the release handshake) only through plain two-flop synchronizers, so they change on a core edge"

[[crossing]]
scheme = "reset"
from = ["u_reset.acknowledge", "u_reset.u_core_request.sync_out", "u_reset.u_core_fabric.sync_out", "u_reset.u_fabric_core.sync_rst_n", "u_reset.u_fabric_fabric.sync_rst_n"]
to = ["u_reset.u_fabric_seen.stage1", "u_reset.u_core_seen.stage1", "u_reset.u_acknowledge.stage1"]
reason = "the release handshake: each domain's synchronized resets and the fabric side's acknowledge enter the other domain only through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["u_fifo.fetch_held", "u_fifo.ready", "u_fifo.u_fetch_gate.u_icg.ENA"]
reason = "the raw fabric reset drops fetch_ready as it is asserted (interface, Resets); a register that this disturbs is cleared by the synchronized reset two fabric cycles later, and at release ready is still held low by that reset, so no fetch is taken"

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
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan enable changes just after a core edge in shift mode
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.1]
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
