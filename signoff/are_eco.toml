# ARE sign-off configuration, metal-only ECO of release 1.3

include = ["signoff/are.limits.toml", "signoff/are.power.toml"]
design = "build/eco/design.json"

# The constraints audit at SS runs single-threaded for about an hour on this block (53 and 63 minutes in the clean
# run of commit 959e20d, 63 minutes and unfinished in release 1.4's first release run of the 1.1875 GHz grade), at
# the edge of the sign-off's one-hour time-out: every time-out is doubled.
patience = 2

# The ECO's build folder, or a saved copy of it
[vars]
layout = "build/eco/flow"

[files]
synth = "build/eco/synth/are.v"
def = "$layout/final/are.def"
gds = "$layout/final/are.gds"

# Only signal wires on M1 to M7 and their vias may change: the cells, fill, pins, outline and clock tree stay those of
# the routed base, and the patch runs on spare cells already placed in it. The layers listed are those that must not
# change, which are the grid's above the signal layers. The base is compared as its DEF, written beside its database,
# because the sign-off's tools cannot read the layout tool's database.
[frozen]
start = "build/flow/final/are.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the REVISION register is added by a metal-only ECO on the spare cells of the routed base"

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

# Power of the workload, with the grid fed at both ends of each M9 strap
[power]
mode = "func"
workload = "test=workload"

# No cell of the base added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets that the ECO routed again, reported only
[[goal]]
figure = "nets_rerouted"

# Goals of the base
[[goal]]
figure = "bench_cycles_per_allreduce_random"
max = 64

[[goal]]
figure = "placed_cells"
max = 75000

[[goal]]
figure = "cell_area_um2"
max = 12132.8

[[goal]]
figure = "power_mw"
max = 99.41
