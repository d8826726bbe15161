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
