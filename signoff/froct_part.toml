# Rakvere-FROCT partition sign-off
include = "signoff/froct_part.limits.toml"
design = "designs/froct_part.json"

[files]
synth = "build/part/1_synth.v"
odb = "build/part/6_final.odb"
gds = "build/part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/froct_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/froct_part.shift.sdc"]

# Spine budgets, from the top's registers on both sides of every path
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are chained after placement, and scan_out is tied low in the RTL"
