# ARE sign-off configuration

include = "signoff/are.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/are.v"
def = "build/flow/final/are.def"
gds = "build/flow/final/are.gds"

[[mode]]
name = "func"
sdc = ["constraints/are_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_shift.sdc"]

# Scan ports in the functional mode: a third of the core period outside
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Every port in the shift mode: 30% of the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"
