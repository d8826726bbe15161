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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"
