# Bitterroot ARE

The allreduce engine (ARE) of a supercomputer switch reduces short FP32 messages among the eight endpoint ports of
one switch group, so that they never cross the network. Contributions arrive from the crossbar as 256-bit beats,
wait in four banks of slot memory, and are summed in recursive-doubling order by an adder array of eight FP32
lanes. Each result beat leaves once toward the port-buffer row with a rank mask for multicast. Software sets flow
enables and group sizes and reads error and occupancy counters over AHB-Lite on the fabric clock.

The block is one flat ASAP7 hard macro with eight `fakeram_256x128` SRAMs, closed at 1.0625 GHz at the SS corner
(0.63 V, 100 C). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the plan's review is kept in [doc/design_review.rst](doc/design_review.rst).

![layout](runs/layout.png)

## Status

**Release 1.1** is commit 85a4f83. It takes out the hold buffers of release 1.0 where their cause lay in the layout's own design, with
the same RTL, function, outline and margins. Its layout and scripts are those of commit 282b5d6. `make signoff
SIGNOFF_FLAGS=--record`, run once from a clean checkout of that commit with `build/` empty, ended with the sign-off
command's verdict **SIGNOFF PASS** at level `are` (28 checks passed, none open, the goals on placed cells, cell
area and power among them), and every own check passed but the listed random-order throughput; `signoff run
signoff/are.toml --release` on the same checkout, brought up to the records of commit 4d125c3, ended SIGNOFF PASS
with 29 checks passed, the record check among them; `make handoff` and
`make handoff-check` passed at SS, TT and FF (run record
[runs/release_1_1_final.rst](runs/release_1_1_final.rst)). The later commits add documents, run records, the layout
picture and `runs/signoff.csv` written by that run, set the cell area goal's bound from a measured figure (12,132.8
um2 for 12,132.9; the run's 12,097.8 meets both) and add the area table of `make cell-count`; none changes the
layout.

A first release 1.1 run (commit bc4607b, named release 1.1 at commit 674c0ad) passed sign-off but missed the cell
area target by 30.4 um2 and failed the hand-off check at TT (run record
[runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst)). Since then, placement and setup repair give the
slack beyond their target back for area, and the hand-off constraints are written for each corner.

`make signoff` itself fails on one own check, listed in [signoff/pending](signoff/pending): the testbench's
`workload_random` run, with the ranks in a random order, measures 64.80 cycles per allreduce against the limit of
64, as in release 1.0. The specification's sustained order (ports in turn) measures 64.00.

| release | commit | verdict | what changed |
|---|---|---|---|
| 1.0 | 6cfb43f | SIGNOFF PASS, clean run of 58b09b1; `make signoff` failed only on the random-order throughput | first release: layout, hand-off views and checks, integration notes |
| 1.1 (first run) | 674c0ad, figures from bc4607b | SIGNOFF PASS, clean run of bc4607b and `--release`; `make signoff` failed on the random-order throughput and the hand-off check at TT; cell area target missed | scan chains reordered along the clock tree, SRAMs clocked three buffer delays early, delay cells for hold, a scan enable tree, setup kept with a 30 ps routed repair and closer crossing bounds; hand-off check at TT and FF; leakage at SS; power split in the integration notes |
| 1.1 | 85a4f83, figures from 282b5d6 | SIGNOFF PASS, clean run of 282b5d6 and `--release`; `make signoff` fails only on the random-order throughput | as the first run, and spare slack given back for area in placement and setup repair; hand-off constraints for each corner; goal on the cell area |

To build release 1.0, check out commit 6cfb43f into an empty folder and run `make signoff` there with `build/` empty.
Its layout and figures are recorded in [runs/signoff_release.rst](runs/signoff_release.rst).

Closed in this round: each group of hold and repair buffers was traced to its cause on the released layout (run
record [runs/hold_buffers_cause.rst](runs/hold_buffers_cause.rst)); the SRAM clock's arrival is derived in the
plan's clocking section; the hand-off check compares the timing models at TT and FF; leakage is reported at SS
(100 C) beside TT; the integration notes split the command's power into the SRAM model, the added 5 mW an SRAM and
the logic. The cell area target is met and held by a sign-off goal, and the hand-off check passes at every corner
(run record [runs/release_1_1_final.rst](runs/release_1_1_final.rst)). Each finding is a row of the section
*Review of release 1.0* in [doc/design_review.rst](doc/design_review.rst).

RTL freeze: the RTL was frozen at commit 69f9ca3. One change was made after it, at commit 6e75eac, for review
row LR-3 (indexes in range), with unchanged behaviour. Release 1.1 changes no RTL. The outline is fixed at the
freeze (474.768 x 92.88 um).

Known weaknesses, listed in [doc/verification.rst](doc/verification.rst): one mutant survives (it delays the
clearing of flow 8 within its bound), and SRAM power and timing rest on the SRAM model's placeholder power and
typical-only timing. The DRC deck ran on 96 of the die's 480 windows. The ingress register keeps 561 hold buffers on
267 pins, about two delay cells a pin, because its budget's minimum input delay of 0 and the 5% derate over its whole clock latency
need them.

The figures below come from the clean run of commit 282b5d6 (`runs/release_1_1_final.rst`), with release 1.0's
from the clean run of commit 58b09b1 beside them.

| target | limit | release 1.1 | release 1.0 | run |
|---|---|---|---|---|
| setup at SS, 5% OCV, func and shift | 0 ps or more, and within 5 ps of 1.0 | +38.5 ps func, +148.6 ps shift | +32.7, +80.1 ps | sign-off `slack` |
| setup at TT and FF, func | within 5 ps of 1.0 | +189.1 ps (TT), +273.6 ps (FF) | +191.9, +278.2 ps | sign-off `slack` |
| hold at SS, TT and FF | 0 ps or more, and within 5 ps of 1.0 | +34.0 ps (SS), +18.0 ps (TT), +11.8 ps (FF) | +29.9, +15.6, +9.4 ps | sign-off `slack` |
| hold buffers | 2,500 or fewer | 724 | 7,519 | `make cell-count` |
| placed cells | 75,000 or fewer | 72,789 | 80,019 | sign-off `goals` |
| cell area | lower by at least the hold buffers taken out (527.5 um2): 12,132.8 um2 or less | 12,097.8 um2, 562.5 lower | 12,660.3 um2 | sign-off `goals`, `make cell-count` |
| power at TT, workload | below 99.42 mW | 99.15 mW, 64.36 mW of it SRAM (estimate) | 99.42 mW | sign-off `power`, `goals` |
| static IR drop | 3% per rail | 2.65% VDD, 2.56% VSS | 2.65%, 2.56% | sign-off `ir` |
| SLVT share by cell count | 32% or less | 0% | 0% | `make vt-mix` |
| RVT share by cell count | 30% or more | 84.70% | 88.73% | `make vt-mix` |
| leakage of the cells at TT, before and after the Vt recovery | reported | 0.0219, 0.0190 mW | 0.0226, 0.0182 mW | `make vt-mix` |
| leakage of the cells at SS (100 C), before and after | reported | 0.2584, 0.2305 mW | 0.2666, 0.2256 mW | `make vt-mix` |
| leakage of the SRAMs, TT and SS | reported | 1.03 mW (placeholder model, estimate) | 1.03 mW | `make vt-mix` |
| latency, 8 ranks, 8 lanes | 24 cycles | 21 cycles | 21 | sign-off `goals`, bench `latency` |
| throughput, sustained order (ports in turn) | 64 cycles | 64.00 cycles per allreduce, steady state | 64.00 | sign-off `goals`, bench `workload` |
| throughput, random rank order | 64 cycles | 64.80, **missed** | 64.80 | `make sim-workload_random` |
| issue among 16 flows | one cycle | next-cycle issue in all 256 flow pairs; issue path +144.5 ps at SS | +144.0 ps | bench `issueorder`, `make issue-path` |
| outline | 44,100 um2 or less | 474.77 x 92.88 um = 44,096 um2 | same | sign-off `goals` |
| coverage | 90% lines and branches | 99.6%, 99.3% | same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | same | sign-off `mutants` |
| gate simulation | every run passes | 22 of 22 (synthesized and routed netlists) | same | sign-off `gatesim` |
| timing models against the block | within 5 ps | SS both modes, TT and FF pass, largest difference 1.36 ps | SS only compared | `make handoff-check` |

## Building

You need the tools of the ASAP7 flow on this machine: the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, Python 3, and the sign-off command
`signoff`, which judges every level of the design. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | what CI runs: model and lane checks, sign-off of the sources and bench, the flow through global placement with its checks, the equivalence check, the early sign-off and the floorplan check |
| `make sim` | every testbench run at 8 lanes; `make sim-lanes4` at 4 lanes |
| `make layout` | synthesis to the routed GDS in `build/flow/final` |
| `make routed-equiv` | the equivalence checker's proof of the routed netlist against the RTL |
| `make cell-count` | cells of the layout by class, hold buffers traced to their pins, at most 2,500 of them |
| `make hold-paths` | hold paths of each pin group split into their terms |
| `make handoff` | GDS, abstract LEF, Liberty, netlist, SPEF, and SDC for each mode and corner in `build/handoff` |
| `make signoff` | the whole level from a clean checkout, the sign-off command and the project's own checks |

CI runs `.ci/run`, which calls `make test` (including `make lint`). Runs and their records are in
[runs/](runs/), the table of runs in [runs/runs.rst](runs/runs.rst). The project's own checks (`make checks`:
scan shift, four-state simulation of the RTL and the routed netlist, Vt mix and leakage, clocks and utilization;
with `make ci-floorplan-check`, `make handoff-check`, `make issue-path`, `make cell-count` and the random-order
throughput run)
cover what the sign-off command does not measure. `make gate-bench` and `make power-ir` stood in for the
command's gate simulation and power checks while those could not run, and are no longer part of the own checks.
`make signoff` fails unless the verdict is SIGNOFF PASS and every own check passes; `make signoff
SIGNOFF_FLAGS=--record` also rewrites runs/signoff.csv, whose figures later runs must match within 2%.
