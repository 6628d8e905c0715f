# ARE sign-off configuration

include = "signoff/are.limits.toml"
design = "design.json"

# The layout's build folder, or a saved copy of it
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/are.v"
def = "$layout/final/are.def"
gds = "$layout/final/are.gds"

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

# AHB-Lite inputs that no register reads
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "hburst", "hprot", "htrans[0]"]
reason = "every access is a single word transfer, so the size, burst, protection and byte address bits are not needed, and htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "the asynchronous core reset enters only the reset synchronizer, whose output is the core's synchronous reset"

# Handshake between the fabric and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req", "u_cdc.ack", "u_cdc.ready"]
reason = "the request, the acknowledge and the core's ready flag each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.access_word", "u_cdc.access_write", "u_cdc.access_wdata"]
reason = "address, write flag and write data are held while the request is up, and the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata", "u_cdc.error"]
reason = "read data and the error flag are held while the acknowledge is up, and the fabric takes them only after the synchronized acknowledge"

# Power of the workload, with the grid fed at both ends of each M9 strap, where the switch's grid joins the block
[power]
mode = "func"
sources.VDD = [
    ["M9", 9.36, 1.00], ["M9", 9.36, 91.88], ["M9", 20.16, 1.00], ["M9", 20.16, 91.88],
    ["M9", 30.96, 1.00], ["M9", 30.96, 91.88], ["M9", 41.76, 1.00], ["M9", 41.76, 91.88],
    ["M9", 52.56, 1.00], ["M9", 52.56, 91.88], ["M9", 63.36, 1.00], ["M9", 63.36, 91.88],
    ["M9", 74.16, 1.00], ["M9", 74.16, 91.88], ["M9", 84.96, 1.00], ["M9", 84.96, 91.88],
    ["M9", 95.76, 1.00], ["M9", 95.76, 91.88], ["M9", 106.56, 1.00], ["M9", 106.56, 91.88],
    ["M9", 117.36, 1.00], ["M9", 117.36, 91.88], ["M9", 128.16, 1.00], ["M9", 128.16, 91.88],
    ["M9", 138.96, 1.00], ["M9", 138.96, 91.88], ["M9", 149.76, 1.00], ["M9", 149.76, 91.88],
    ["M9", 160.56, 1.00], ["M9", 160.56, 91.88], ["M9", 171.36, 1.00], ["M9", 171.36, 91.88],
    ["M9", 182.16, 1.00], ["M9", 182.16, 91.88], ["M9", 192.96, 1.00], ["M9", 192.96, 91.88],
    ["M9", 203.76, 1.00], ["M9", 203.76, 91.88], ["M9", 214.56, 1.00], ["M9", 214.56, 91.88],
    ["M9", 225.36, 1.00], ["M9", 225.36, 91.88], ["M9", 236.16, 1.00], ["M9", 236.16, 91.88],
    ["M9", 246.96, 1.00], ["M9", 246.96, 91.88], ["M9", 257.76, 1.00], ["M9", 257.76, 91.88],
    ["M9", 268.56, 1.00], ["M9", 268.56, 91.88], ["M9", 279.36, 1.00], ["M9", 279.36, 91.88],
    ["M9", 290.16, 1.00], ["M9", 290.16, 91.88], ["M9", 300.96, 1.00], ["M9", 300.96, 91.88],
    ["M9", 311.76, 1.00], ["M9", 311.76, 91.88], ["M9", 322.56, 1.00], ["M9", 322.56, 91.88],
    ["M9", 333.36, 1.00], ["M9", 333.36, 91.88], ["M9", 344.16, 1.00], ["M9", 344.16, 91.88],
    ["M9", 354.96, 1.00], ["M9", 354.96, 91.88], ["M9", 365.76, 1.00], ["M9", 365.76, 91.88],
    ["M9", 376.56, 1.00], ["M9", 376.56, 91.88], ["M9", 387.36, 1.00], ["M9", 387.36, 91.88],
    ["M9", 398.16, 1.00], ["M9", 398.16, 91.88], ["M9", 408.96, 1.00], ["M9", 408.96, 91.88],
    ["M9", 419.76, 1.00], ["M9", 419.76, 91.88], ["M9", 430.56, 1.00], ["M9", 430.56, 91.88],
    ["M9", 441.36, 1.00], ["M9", 441.36, 91.88], ["M9", 452.16, 1.00], ["M9", 452.16, 91.88],
    ["M9", 462.96, 1.00], ["M9", 462.96, 91.88],
]
sources.VSS = [
    ["M9", 6.16, 1.00], ["M9", 6.16, 91.88], ["M9", 16.96, 1.00], ["M9", 16.96, 91.88],
    ["M9", 27.76, 1.00], ["M9", 27.76, 91.88], ["M9", 38.56, 1.00], ["M9", 38.56, 91.88],
    ["M9", 49.36, 1.00], ["M9", 49.36, 91.88], ["M9", 60.16, 1.00], ["M9", 60.16, 91.88],
    ["M9", 70.96, 1.00], ["M9", 70.96, 91.88], ["M9", 81.76, 1.00], ["M9", 81.76, 91.88],
    ["M9", 92.56, 1.00], ["M9", 92.56, 91.88], ["M9", 103.36, 1.00], ["M9", 103.36, 91.88],
    ["M9", 114.16, 1.00], ["M9", 114.16, 91.88], ["M9", 124.96, 1.00], ["M9", 124.96, 91.88],
    ["M9", 135.76, 1.00], ["M9", 135.76, 91.88], ["M9", 146.56, 1.00], ["M9", 146.56, 91.88],
    ["M9", 157.36, 1.00], ["M9", 157.36, 91.88], ["M9", 168.16, 1.00], ["M9", 168.16, 91.88],
    ["M9", 178.96, 1.00], ["M9", 178.96, 91.88], ["M9", 189.76, 1.00], ["M9", 189.76, 91.88],
    ["M9", 200.56, 1.00], ["M9", 200.56, 91.88], ["M9", 211.36, 1.00], ["M9", 211.36, 91.88],
    ["M9", 222.16, 1.00], ["M9", 222.16, 91.88], ["M9", 232.96, 1.00], ["M9", 232.96, 91.88],
    ["M9", 243.76, 1.00], ["M9", 243.76, 91.88], ["M9", 254.56, 1.00], ["M9", 254.56, 91.88],
    ["M9", 265.36, 1.00], ["M9", 265.36, 91.88], ["M9", 276.16, 1.00], ["M9", 276.16, 91.88],
    ["M9", 286.96, 1.00], ["M9", 286.96, 91.88], ["M9", 297.76, 1.00], ["M9", 297.76, 91.88],
    ["M9", 308.56, 1.00], ["M9", 308.56, 91.88], ["M9", 319.36, 1.00], ["M9", 319.36, 91.88],
    ["M9", 330.16, 1.00], ["M9", 330.16, 91.88], ["M9", 340.96, 1.00], ["M9", 340.96, 91.88],
    ["M9", 351.76, 1.00], ["M9", 351.76, 91.88], ["M9", 362.56, 1.00], ["M9", 362.56, 91.88],
    ["M9", 373.36, 1.00], ["M9", 373.36, 91.88], ["M9", 384.16, 1.00], ["M9", 384.16, 91.88],
    ["M9", 394.96, 1.00], ["M9", 394.96, 91.88], ["M9", 405.76, 1.00], ["M9", 405.76, 91.88],
    ["M9", 416.56, 1.00], ["M9", 416.56, 91.88], ["M9", 427.36, 1.00], ["M9", 427.36, 91.88],
    ["M9", 438.16, 1.00], ["M9", 438.16, 91.88], ["M9", 448.96, 1.00], ["M9", 448.96, 91.88],
    ["M9", 459.76, 1.00], ["M9", 459.76, 91.88], ["M9", 470.56, 1.00], ["M9", 470.56, 91.88],
]
