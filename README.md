# Bitterroot ARE

The allreduce engine (ARE) of a supercomputer switch sums short FP32 messages among the eight endpoint ports of one
switch group, so that they never cross the network. The 256-bit beats from the crossbar wait in four banks of slot
memory and are added in recursive-doubling order by eight FP32 lanes, and each result beat leaves once toward the
port-buffer row with a rank mask for multicast. The block is one flat ASAP7 hard macro with eight
`fakeram_256x128` SRAMs, closed at 1.0625 GHz at the SS corner (0.63 V, 100 C) and specified in
[doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

![layout](runs/layout.png)

## Status

**Release 1.4** is commit 792536a, signed off on three levels: the 1.0625 GHz base `are`, its metal-only ECO
`are_eco` (whose views are the ones to integrate at that clock) and the 1.1875 GHz speed grade `are_fast`
(`make layout-fast`), with `signoff run --release` passing on each
([runs/signoff_release_1_4.rst](runs/signoff_release_1_4.rst)).

**Release 1.5 is in progress.** It adds the dense outline `are_dense` (`signoff/are_dense.toml`, `make
layout-dense`): the 1.0625 GHz design in a die of 389.664 x 92.88 um, 17.9% shorter, at 62.5% starting
utilization, which a trial of three outlines fixed ([runs/dense_outline_trial.rst](runs/dense_outline_trial.rst),
picture in [runs/layout_dense.png](runs/layout_dense.png)). It also repairs two faults of the RTL and one of the
constraints, and every level is laid out again
([runs/repairs_release_1_5.rst](runs/repairs_release_1_5.rst)): a result that waits at egress across clearings of
its flow no longer releases the next round, `in_ready` and `out_valid` close with the core reset, and the shift
mode times `scan_en`. The clean `make signoff SIGNOFF_FLAGS=--record` of commit 3ee890a ended **SIGNOFF PASS** on
all four levels, `are`, `are_fast`, `are_eco` and `are_dense`, lock included, with every own check passed
([runs/signoff_release_1_5.rst](runs/signoff_release_1_5.rst)). Still open for the release: `signoff run
--release` on each level and the release commit. CI passed on a clean clone of 3ee890a in 20 minutes. Later
commits add only records and documents. The releases, the way to build an earlier one and the ECO's steps are in
[doc/releases.rst](doc/releases.rst).

The RTL was frozen at commit 69f9ca3. Every RTL change since has a reason from a review row or a failing test,
listed in [doc/releases.rst](doc/releases.rst); the last are release 1.5's repairs (commits bc2a8ab and e3a386c).

Open items, each described under its name in [doc/releases.rst](doc/releases.rst), *Open items*:

- *Clearing time under load*: a clearing flow's lone queue head can wait behind other flows' nodes for more than
  the interface's 32 cycles (review row RP-4). No run exercises it.
- *Wait states with wire delays*: the interface's wait states are the testbench's, without wire delays.
- *Criteria of the outline trial* sit within the spread of their figures between runs.
- *Time of the constraints audit*: the sign-off's audit takes 36 to 63 minutes a level on one thread, against a
  one-hour time-out, so the configurations set `patience = 2`.
- *Hand-off model of full adders*: the layout tool's timing models leave out a full adder's `CON` to `SN` arc,
  which made the grade's first layout's model 8.95 ps optimistic; the check passes on release 1.5 (largest 3.66 ps).
- *IR margin of the 1.1875 GHz grade* is 0.045 points (2.955% VDD against 3%), at an SRAM of bank 2.
- *Leakage of the 1.1875 GHz grade* is 2.7 times the 1.0625 GHz grade's at TT, to be held to the switch's envelope.
- *Beat-major order of 16 flows* takes 68.50 cycles per allreduce in the model at 10 entries a side, and 64
  needs 15.
- *Latency of arrival orders with gaps* is 23 cycles in 7 of 50,000 random orders in the model (plan 22,
  requirements 24).
- *Frozen layers of the ECO* list the grid's M8, M9, V7 and V8, while `base_layers` holds the ECO to M1 to M7.
- *The ECO's bench in sign-off* reads `REVISION` in the patched `ahb` run, and `revision` runs as an own check.
- *Spare flops and router retry* have not been exercised by an ECO.
- *Hold buffers* are 686 in the 1.0625 GHz base (limit 2,500).
- *Known weaknesses* are one surviving mutant, estimated SRAM figures and DRC on 96 of the die's 480 windows.

## Targets and results

Every figure comes from the clean run of commit 3ee890a
([runs/signoff_release_1_5.rst](runs/signoff_release_1_5.rst)): the sign-off command's checks and the own checks
of the same build.

| target | limit | run | 1.0625 GHz base | 1.0625 GHz ECO | 1.1875 GHz grade | dense outline |
|---|---|---|---|---|---|---|
| setup at SS, 5% OCV, func and shift | 0 ps or more | sign-off `slack` | +26.4, +234.7 ps | +26.4, +213.2 ps (crossing path) | +21.1, +66.8 ps (`rst_n` bound) | +37.3, +233.1 ps |
| setup at TT, func and shift | reported | sign-off `slack` | +174.7, +438.4 ps | +174.7, +438.4 ps | +146.5, +297.9 ps | +195.3, +445.8 ps |
| setup at FF, func and shift | reported | sign-off `slack` | +257.6, +550.4 ps | +257.6, +550.4 ps | +209.8, +427.8 ps | +283.3, +568.3 ps |
| hold at SS, TT and FF | 0 ps or more | sign-off `slack` | +32.3, +16.7, +9.7 ps | +32.3, +16.7, +9.7 ps | +29.3, +14.6, +9.3 ps | +31.4, +16.2, +10.1 ps |
| longest `set_max_delay` | one core period | sign-off `sdc` | 0.941 ns | 0.941 ns | 0.842 ns | 0.941 ns |
| `REVISION` at 0x24 | 0x00000103 on the ECO, 0 elsewhere | sign-off `bench`, `gatesim`, `make eco-sim` | reads 0 | reads 0x00000103 | reads 0 | reads 0 |
| frozen base | no cell added, removed, resized or moved | sign-off `frozen` | n/a | 0 changes, 23 nets rerouted | n/a | n/a |
| throughput, sustained order and the random order that the specification's *Throughput* defines (the 64.00 holds for that order) | 64 cycles | sign-off `goals` | 64.00, 64.00 | 64.00, 64.00 | 64.00, 64.00 | 64.00, 64.00 |
| latency, 8 ranks, 8 lanes | 24 cycles | sign-off `goals`, bench `latency` | 21 | 21 | 21 | 21 |
| issue among 16 flows | one cycle | bench `issueorder`, `make issue-path` | +127.9 ps | +127.9 ps | +97.8 ps at 842 ps | +111.1 ps |
| hold buffers | 2,500 or fewer | `make cell-count` | 686 | 686 | 761 | 710 |
| placed cells | 75,000 or fewer | sign-off `goals` | 71,415 | 71,415 | 72,229 | 69,952 |
| spare cells | 1% to 3%, every point within 30 um | `make spare-cells` | 1.50% placed, 25.974 um | 9 used | 1.48% placed, 25.974 um | 1.23% placed, 25.650 um |
| cell area | reported | sign-off `size` | 11,306.0 um2 | 11,306.0 um2 | 11,313.3 um2 | 11,171.7 um2 |
| power at TT, workload | reported | sign-off `power` | 98.34 mW | 98.34 mW | 109.74 mW at 842 ps | 97.05 mW |
| static IR drop, VDD and VSS | 3% per rail | sign-off `ir` | 2.64%, 2.55% | 2.64%, 2.55% | 2.955%, 2.856% (5.6 mW an SRAM) | 2.53%, 2.56% |
| Vt mix by cell count (RVT, LVT, SLVT) | RVT 30% or more, SLVT 32% or less | `make vt-mix` | 83.17%, 16.83%, 0% | 83.17%, 16.83%, 0% | 80.57%, 14.03%, 5.40% | 83.60%, 16.40%, 0% |
| leakage of the cells at TT, before and after the Vt recovery | reported | `make vt-mix` | 0.0212, 0.0196 mW | 0.0212, 0.0196 mW | 0.0838, 0.0538 mW | 0.0195, 0.0184 mW |
| leakage of the cells at SS, before and after | reported | `make vt-mix` | 0.2456, 0.2305 mW | 0.2456, 0.2305 mW | 0.6164, 0.4302 mW | 0.2290, 0.2195 mW |
| synthesized cells | reported | sign-off `size` | 63,352 | 63,301 (patched RTL) | 63,559 | 63,352 |
| outline, macros and pins | as the base; dense outline at most 36,192 um2 | sign-off `goals`, `make grade-floorplan-check`, `make dense-floorplan-check` | 474.77 x 92.88 um | same | same, 0 differences | 389.66 x 92.88 um (36,192 um2), pin and macro order as the base |
| coverage | 90% lines and branches | sign-off `coverage` | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% |
| mutants | 26 of 30, 14 of 20 | sign-off `mutants` | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| gate simulation | every run passes | sign-off `gatesim` | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| equivalence | routed netlist equal to the RTL | sign-off `equiv`, `make routed-equiv` and its `-dense` form | proved | proved against the patched RTL | proved | proved |
| timing models against the block | within 5 ps | `make handoff-check` and its `-base`, `-fast`, `-dense` forms | largest 1.80 ps | largest 1.80 ps | largest 3.66 ps | largest 2.78 ps |

The ten worst paths of the 1.1875 GHz grade by class at its first layouts are in run record
[runs/speed_grade_layouts.rst](runs/speed_grade_layouts.rst).

## Building

You need OpenROAD, KLayout, Verilator, Python 3, the sign-off command `signoff` and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with the step each runs.
`build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): lint, model and lane checks, sign-off of the sources and bench of the base and the ECO, the three placed flows side by side with their checks and spare checks, the equivalence check, the early sign-offs, the floorplan checks and the dense outline's order check |
| `make sim`, `make sim-lanes4` | every testbench run at 8 or 4 lanes |
| `make layout`, `make metal-eco` | the routed base in `build/flow/final`, and the ECO on a copy of it in `build/eco/flow` |
| `make handoff`, `make handoff-check` | the ECO's hand-off views in `build/handoff` and their timing models against the block; `make handoff-base` and `make handoff-check-base` for the base's |
| `make layout-fast`, `make handoff-fast`, `make handoff-check-fast` | the 1.1875 GHz grade's layout in `build/fast/flow/final`, its hand-off views in `build/fast/handoff` and their check; `make own-checks-fast` for all its own checks |
| `make layout-dense`, `make handoff-dense`, `make handoff-check-dense` | the dense outline's layout in `build/dense/flow/final`, its views in `build/dense/handoff` and their check; `make own-checks-dense` for all its own checks |
| `make path-classes GRADE=fast` | the worst paths at SS by class, placed and routed, and the `out_ready` paths (`OUTLINE=dense` for the dense outline) |
| `make signoff` | all four levels from a clean checkout, the sign-off command on each and the own checks of each layout |

`make signoff` fails unless all four verdicts are SIGNOFF PASS and every own check passes. With
`SIGNOFF_FLAGS=--record` it rewrites `runs/signoff.csv`, which later runs must match within 2%. The targets of
the table above are described in the Makefile and its includes, and the runs in [runs/runs.rst](runs/runs.rst).
