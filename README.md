# Bitterroot ARE

The allreduce engine (ARE) of a supercomputer switch sums short FP32 messages among the eight endpoint ports of one
switch group, so that they never cross the network. The 256-bit beats from the crossbar wait in four banks of slot
memory and are added in recursive-doubling order by eight FP32 lanes, and each result beat leaves once toward the
port-buffer row with a rank mask for multicast. The block is one flat ASAP7 hard macro with eight
`fakeram_256x128` SRAMs, closed at 1.0625 GHz at the SS corner (0.63 V, 100 C) and specified in
[doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

![layout](runs/layout.png)

## Status

**Release 1.4** is in progress. It adds a speed grade of the same RTL with the core clock at 1.1875 GHz, laid out
in release 1.3's outline and signed off as a third level, `are_fast` (`signoff/are_fast.toml`, `make layout-fast`),
while the 1.0625 GHz grade's layouts stay as released. The grade's layout closes in the working build (run record
[runs/speed_grade_layouts.rst](runs/speed_grade_layouts.rst)), and its first clean `make signoff` of all three
levels is not yet recorded, so the 1.1875 GHz grade is not signed off. Until then release 1.3 is the signed-off
release, and the figures below are its own.

**Release 1.3** is commit 16f646a, with release 1.2's RTL. It is signed off as two layouts, the base with spare
cells (`signoff/are.toml`) and a metal-only ECO on it (`signoff/are_eco.toml`), which adds the read-only register
`REVISION` at 0x24 and whose views are the ones to integrate. The layouts and figures are those of commit dab1849.
Its clean `make signoff` ended **SIGNOFF PASS** on both with every own check passed, and `signoff run --release`
on 16f646a ended SIGNOFF PASS on both. Later commits change no layout. The runs, the earlier releases and the
ECO's steps are described in [doc/releases.rst](doc/releases.rst).

Open items, each described under its name in [doc/releases.rst](doc/releases.rst), *Open items of release 1.3*:

- *Crossing path into the read data register* is 18.6 ps below release 1.2 on the ECO (shift, SS, +107.3 ps).
- *Beat-major order of 16 flows* takes 68.50 cycles per allreduce in the model at 10 entries a side, and 64
  needs 15.
- *Latency of arrival orders with gaps* is 23 cycles in 7 of 50,000 random orders in the model (plan 22,
  requirements 24).
- *Frozen layers of the ECO* list the grid's M8, M9, V7 and V8, while `base_layers` holds the ECO to M1 to M7.
- *The ECO's bench in sign-off* reads `REVISION` in the patched `ahb` run, and `revision` runs as an own check.
- *Spare flops and router retry* have not been exercised by an ECO.
- *Hold buffers* are 818 against 627 at release 1.2 (limit 2,500), 577 of them on the ingress register.
- *Known weaknesses* are one surviving mutant, estimated SRAM figures and DRC on 96 of the die's 480 windows.

## Targets and results

The figures come from the clean run of commit dab1849
([runs/signoff_release_1_3.rst](runs/signoff_release_1_3.rst)) at the 1.0625 GHz core clock, and release 1.2's
from the clean run of commit 8c30eb7. The crossing path into the read data register is the release's one
exception to the 5 ps aim.

| target | limit | run | release 1.2 | 1.3 base | 1.3 ECO |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, func and shift | 0 ps or more, and within 5 ps of 1.2 | sign-off `slack` | +37.5, +125.9 ps | +37.5 ps func, +151.5 ps shift | +37.5 ps func, +107.3 ps shift (crossing path, 18.6 ps below 1.2) |
| setup at TT, func and shift | within 5 ps of 1.2 | sign-off `slack` | +190.6, +395.5 ps | +191.1, +411.3 ps | +191.1, +387.1 ps (shift: crossing path, 8.4 ps below 1.2) |
| setup at FF, func and shift | within 5 ps of 1.2 | sign-off `slack` | +278.0, +545.7 ps | +273.5, +548.5 ps | +273.5, +537.8 ps (shift: crossing path, 7.9 ps below 1.2) |
| hold at SS, TT and FF | 0 ps or more, and within 5 ps of 1.2 | sign-off `slack` | +31.4, +16.3, +10.8 ps | +30.5, +16.3, +10.2 ps | +30.5, +16.1, +10.2 ps |
| `REVISION` at 0x24 | reads 0x00000103 on the ECO, 0 on the base | sign-off `bench`, `gatesim` (patched `ahb` run), `make eco-sim` | reads 0 | reads 0 | reads 0x00000103 on the RTL, the synthesized and the routed netlist |
| frozen base | no cell added, removed, resized or moved; base layers kept | sign-off `frozen` | n/a | n/a | 0 cells added, removed, resized or moved; base layers, placement, pins, pin order, outline, clock tree and M8, M9, V7, V8 unchanged; 22 nets rerouted |
| throughput, sustained and random order | 64 cycles | sign-off `goals`, bench `workload`, `workload_random` | 64.00, 64.00 | 64.00, 64.00 | 64.00, 64.00 |
| latency, 8 ranks, 8 lanes | 24 cycles (plan: 22) | sign-off `goals`, bench `latency`, model | 21; the same 23 | 21 cycles in the bench; 23 at most in the model's 50,000 orders with gaps | 21 cycles in the bench |
| issue among 16 flows | one cycle | bench `issueorder`, `make issue-path` | +97.9 ps | issue path +97.3 ps at SS | +97.3 ps |
| hold buffers | 2,500 or fewer | `make cell-count`, `make cell-count-eco` | 627 | 818 | 818 |
| placed cells | 75,000 or fewer | sign-off `goals` | 69,998 | 71,375, 1,034 spares among them | 71,375 |
| spare cells | 1% to 3% of the placed cells, every point within 30 um | `make spare-cells`, sign-off `frozen` | none | 1.50% placed, 1.45% routed; largest distance 25.974 um | 9 used, 22 nets rerouted |
| cell area | reported (goal 12,132.8 um2 or less) | sign-off `goals`, `make cell-count` | 11,159.5 um2 | 11,295.6 um2 | 11,295.6 um2 |
| power at TT, workload | reported (goal below 99.41 mW) | sign-off `power`, `goals` | 98.16 mW | 98.32 mW, 64.36 mW of it SRAM (estimate) | 98.32 mW |
| static IR drop | 3% per rail | sign-off `ir` | 2.64%, 2.55% | 2.64% VDD, 2.56% VSS | 2.64% VDD, 2.56% VSS |
| SLVT share by cell count | 32% or less | `make vt-mix` | 0% | 0% | 0% |
| RVT share by cell count | 30% or more | `make vt-mix` | 85.50% | 86.45% | 86.45% |
| leakage of the cells at TT, before and after the Vt recovery | reported | `make vt-mix` | 0.0220, 0.0174 mW | 0.0216, 0.0171 mW | 0.0216, 0.0171 mW |
| leakage of the cells at SS (100 C), before and after | reported | `make vt-mix` | 0.2545, 0.2104 mW | 0.2506, 0.2081 mW | 0.2506, 0.2080 mW |
| leakage of the SRAMs, TT and SS | reported | `make vt-mix` | 1.03 mW | 1.03 mW (placeholder model, estimate) | 1.03 mW |
| synthesized cells | reported | sign-off `size` | 63,247 | 63,247 | 62,876 (patched RTL) |
| outline | 44,100 um2 or less | sign-off `goals` | same | 474.77 x 92.88 um = 44,096 um2 | same |
| coverage | 90% lines and branches | sign-off `coverage` | 99.7%, 99.6% | 99.7%, 99.6% | 99.7%, 99.7% |
| mutants | 26 of 30, 14 of 20 | sign-off `mutants` | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| gate simulation | every run passes | sign-off `gatesim` | 24 of 24 | 24 of 24 (12 runs, synthesized and routed netlists) | 24 of 24 |
| equivalence | routed netlist equal to the RTL | sign-off `equiv`, `rtl`, `make routed-equiv`, `make eco-routed-equiv` | proved | proved | proved against the patched RTL |
| timing models against the block | within 5 ps | `make handoff-check-base`, `make handoff-check` | 1.65 ps | SS both modes, TT and FF pass, largest difference 1.46 ps | SS both modes, TT and FF pass, largest difference 1.46 ps |

## Building

You need OpenROAD, KLayout, Verilator, Python 3, the sign-off command `signoff` and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with the step each runs.
`build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): lint, model and lane checks, sign-off of the sources and bench of the base and the ECO, the flow through global placement with its checks and the spare check, the equivalence check, the early sign-off and the floorplan check |
| `make sim`, `make sim-lanes4` | every testbench run at 8 or 4 lanes |
| `make layout`, `make metal-eco` | the routed base in `build/flow/final`, and the ECO on a copy of it in `build/eco/flow` |
| `make handoff`, `make handoff-check` | the ECO's hand-off views in `build/handoff` and their timing models against the block; `make handoff-base` and `make handoff-check-base` for the base's |
| `make signoff` | both layouts from a clean checkout, the sign-off command on both and the own checks |

`make signoff` fails unless both verdicts are SIGNOFF PASS and every own check passes. With
`SIGNOFF_FLAGS=--record` it rewrites `runs/signoff.csv`, which later runs must match within 2%. The targets of
the table above are described in the Makefile and its includes, and the runs in [runs/runs.rst](runs/runs.rst).
