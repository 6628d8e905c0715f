# ARE limits from the specification, speed grade at 1.1875 GHz

kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# 5 mW per SRAM at one access per cycle of 1.0625 GHz, scaled to one access per cycle of 1.1875 GHz
[power]
macro_mw.fakeram_256x128 = 5.6

# core clock, 1.1875 GHz, setup uncertainty 3% of the period
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.842
uncertainty_ns = [0.008, 0.0253]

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

# outline fixed at RTL freeze: 54% starting utilization of the frozen netlist, 474.768 x 92.88 um
[[goal]]
figure = "die_area_um2"
max = 44100
