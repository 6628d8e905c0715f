# ARE limits from the specification, dense outline derivative

kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# 5 mW per SRAM at one access per cycle
[power]
macro_mw.fakeram_256x128 = 5.0

# core clock, 1.0625 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# fabric clock, 250 MHz
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ingress from the crossbar
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# egress to the port-buffer row
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# AHB-Lite
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# one 8-rank, 8-beat allreduce every 64 cycles
[[goal]]
figure = "bench_cycles_per_allreduce"
max = 64

# last contribution in to first result out, 8 ranks, 8 lanes
[[goal]]
figure = "bench_max_latency_cycles"
max = 24

# ceiling on the derivative's outline: 60% starting utilization of release 1.2's netlist with scan twins, about 405.8 x 92.88 um
[[goal]]
figure = "die_area_um2"
max = 37710
