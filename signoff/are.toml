# ARE sign-off configuration

include = ["signoff/are.limits.toml", "signoff/are.power.toml"]
design = "design.json"

# The constraints audit at SS runs single-threaded for about an hour on this block (53 and 63 minutes in the clean
# run of commit 959e20d, 63 minutes and unfinished in release 1.4's first release run of the 1.1875 GHz grade), at
# the edge of the sign-off's one-hour time-out: every time-out is doubled.
patience = 2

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
modes = ["func", "shift"]
reason = "the asynchronous core reset enters only the reset synchronizer, whose output is the core's synchronous reset; the mode shift leaves scan_en free, so the reset reaches the synchronizer there too"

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

# Power of the workload, with the grid fed at both ends of each M9 strap, where the switch's grid joins the block.
# The feed points stand in signoff/are.power.toml, which make power-sources writes from the grid settings.
[power]
mode = "func"
workload = "test=workload"

# Throughput of the random rank order (two messages open, ranks at random), from the bench's workload_random run
[[goal]]
figure = "bench_cycles_per_allreduce_random"
max = 64

# Release 1.1: fewer placed cells than 75,000, a cell area lower than release 1.0's by at least the hold buffers
# taken out, and less power at TT than release 1.0's 99.42 mW. Release 1.0's cell area was 12,660.3 um2, of which
# its 7,519 hold buffers took 585.4 um2 (make cell-count on a rebuild of its commit); the layout of release 1.1
# keeps 724 hold buffers of 57.9 um2, so 527.5 um2 of them were taken out.
[[goal]]
figure = "placed_cells"
max = 75000

[[goal]]
figure = "cell_area_um2"
max = 12132.8

[[goal]]
figure = "power_mw"
max = 99.41
