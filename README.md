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

**Release 1.3** is commit 16f646a. Its RTL is release 1.2's, and it is signed off as two layouts:

- The base (configuration `signoff/are.toml`) is release 1.2's RTL laid out again through the whole flow, in the
  same outline and with the same pins, grid and constraints, with 47 clusters of 22 spare cells (1,034 cells, all
  RVT, fixed). A stage of the layout flow places them after the macros and before global placement
  ([doc/plan.rst](doc/plan.rst), section *Spare cells*).
- The ECO (configuration `signoff/are_eco.toml`) is a metal-only change of the routed base. It adds the read-only
  register `REVISION` at 0x24, which reads 0x00000103 ([doc/interface.rst](doc/interface.rst), section
  *Registers*). Nine spare gates are connected and 22 nets routed again on the signal layers, and no cell is
  added, removed, moved or resized. The RTL and bench changes are patches in [eco/](eco/), which make applies to
  copies, so the base still builds from the frozen sources. `make handoff` writes the ECO's views, and those are
  the views to integrate.

The layout and scripts are those of commit dab1849. `make signoff SIGNOFF_FLAGS=--record`, run once from a clean
clone of that commit with `build/` empty, ended with **SIGNOFF PASS** on `are` (28 checks passed, none open;
record not applicable, as `--record` writes it) and **SIGNOFF PASS** on `are_eco` (29 checks passed, the frozen check among them), and every own check of both
layouts passed, `make handoff` and `make handoff-check` on the ECO's layout among them (run record
[runs/signoff_release_1_3.rst](runs/signoff_release_1_3.rst)). Commit f3a8f43 then added the ECO's `revision` run
to the ECO's own checks, and `make own-checks-eco` with them passed at the release commit 16f646a on the same
build. `signoff run signoff/are.toml --release` on a checkout of 16f646a, on the same build, ended SIGNOFF PASS
with 29 checks passed, the lock and the record (18 of 18 figures) among them. `signoff run signoff/are_eco.toml --release`
there ended SIGNOFF PASS with 30 checks passed, the frozen check, the lock and the record among them.
`.ci/run` passed on a clean clone of dab1849 in 25 minutes. The later commits add documents, the run records, the
layout picture and `runs/signoff.csv` written by that run, and the ECO's bench runs in its own checks; none
changes a layout.

Open items of release 1.3:

- The ECO's decode lengthens the crossing from the fabric's access register into the read data register, bounded
  to one core period in both modes. It is the worst setup path of the shift mode at SS: +151.5 ps on the base and
  +107.3 ps on the ECO, against +125.9 ps at release 1.2. The gates sit on the spares of three clusters of
  the control strip, up to 26.7 um from the pins that they join, and the ECO's nets have 446.0 um of wire. The
  release's targets except this path.
- The order in which 16 flows offer their next beat in turn, beat-major, takes 68.50 cycles per allreduce in the
  model at 10 and at 12 entries a side, 67.50 at 14, and 64.00 from 15 on (64.06 at 17). The cut from 14 to 10
  entries costs 1.0 of the 4.5 cycles above 64. The rest is the order itself: the flows run in step, each side
  receives runs of 16 and 32 beats, a queue fills, and `in_ready` then holds every flow at once, which keeps them in
  step (run record [runs/queue_depth_beat_major.rst](runs/queue_depth_beat_major.rst)). A later release needs 15
  entries a side if that order is to reach 64. The sustained and random orders take 64.00.
- The model finds 7 arrival orders with gaps, in 50,000 random ones, in which the latency is 23 cycles, one above
  the plan's margin of 22 and one below the requirements' 24, as at release 1.2 (design review row QW-1).
- The sign-off command reads the `[frozen]` table's `layers` as the layers that must not change, so `are_eco`
  lists the grid's M8 and M9 and the vias V7 and V8 there. With `base_layers`, that holds the ECO to signal wires
  on M1 to M7 and their vias.
- The sign-off allows a bench twelve runs, which the base's bench has, so the ECO's sign-off reads `REVISION` in
  the patched `ahb` run. The ECO's own `revision` run runs in its own checks.
- No ECO has used a spare flop yet. Clocking one moves its leaf's latency by up to about 12 ps at SS and needs a
  scan chain and a `clock_tree` exception (design review rows SE-1 and SE-2). The ECO stage's retry on a router
  stop for a pin without access has not been exercised.
- The base has 818 hold buffers, against 627 at release 1.2 (limit 2,500).

| release | commit | verdict | what changed |
|---|---|---|---|
| 1.0 | 6cfb43f | SIGNOFF PASS, clean run of 58b09b1; `make signoff` failed only on the random-order throughput | first release: layout, hand-off views and checks, integration notes |
| 1.1 (first run) | 674c0ad, figures from bc4607b | SIGNOFF PASS, clean run of bc4607b and `--release`; `make signoff` failed on the random-order throughput and the hand-off check at TT; cell area target missed | scan chains reordered along the clock tree, SRAMs clocked three buffer delays early, delay cells for hold, a scan enable tree, setup kept with a 30 ps routed repair and closer crossing bounds; hand-off check at TT and FF; leakage at SS; power split in the integration notes |
| 1.1 | 85a4f83, figures from 282b5d6 | SIGNOFF PASS, clean run of 282b5d6 and `--release`; `make signoff` failed only on the random-order throughput | as the first run, and spare slack given back for area in placement and setup repair; hand-off constraints for each corner; goal on the cell area |
| 1.2 | 5fe5863, figures from 8c30eb7 | SIGNOFF PASS, clean run of 8c30eb7 and `--release`; `make signoff` passes | revision of the RTL: a lone queue head waits for a node of another flow, 10-entry ingress queues; the random order in the sign-off bench with a goal of 64 cycles |
| 1.3 | 16f646a, figures from dab1849 | SIGNOFF PASS on the base and the ECO, clean run of dab1849 and `--release`; `make signoff` passes | release 1.2's RTL; spare cells in the base layout; a metal-only ECO on them adds `REVISION` (0x24 reads 0x00000103); the ECO signed off in its own configuration with a frozen check against the base |

To build release 1.0, 1.1 or 1.2, check out commit 6cfb43f, 85a4f83 or 5fe5863 into an empty folder and run
`make signoff` there with `build/` empty. Their layouts and figures are recorded in
[runs/signoff_release.rst](runs/signoff_release.rst), [runs/release_1_1_final.rst](runs/release_1_1_final.rst) and
[runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst). Release 1.0's and 1.1's `make signoff` fail on the
random-order throughput, which they did not meet. Release 1.3 is built by `make signoff` on its own commit, which
builds the base and then the ECO on it.

RTL freeze: the RTL was frozen at commit 69f9ca3. One change was made after it for release 1.0, at commit 6e75eac,
for review row LR-3 (indexes in range), with unchanged behaviour. Release 1.2 changes the RTL at commit e1cab8c,
for the failing testbench run `workload_random`, and the changed sections of the plan were reviewed again (design
review, *Review of release 1.2's bank port schedule*). The outline is fixed at the freeze (474.768 x 92.88 um). Release 1.3 changes no RTL file: the `REVISION` register is
a patch in eco/, applied to a copy, and its ECO was reviewed with the spare cells (design review, *Review of
release 1.3's spare cells and ECO*).

Known weaknesses, listed in [doc/verification.rst](doc/verification.rst): one mutant survives (it delays the
clearing of flow 8 within its bound, which was measured at release 1.1 and not again), and SRAM power and timing
rest on the SRAM model's placeholder power and typical-only timing. The DRC deck ran on 96 of the die's 480
windows. The ingress register keeps 577 of the base's 818 hold buffers, on 269 pins (451 of 627 at release 1.2),
because its budget's minimum input delay of 0 and the 5% derate over its whole clock latency need them.

The figures below come from the clean run of commit dab1849
([runs/signoff_release_1_3.rst](runs/signoff_release_1_3.rst)), with release 1.2's from the clean run of commit
8c30eb7 beside them. The crossing path into the read data register is the release's one exception to the 5 ps
aim.

| target | limit | 1.3 base | 1.3 ECO | release 1.2 | run |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, func and shift | 0 ps or more, and within 5 ps of 1.2 | +37.5 ps func, +151.5 ps shift | +37.5 ps func, +107.3 ps shift (crossing path, 18.6 ps below 1.2) | +37.5, +125.9 ps | sign-off `slack` |
| setup at TT, func and shift | within 5 ps of 1.2 | +191.1, +411.3 ps | +191.1, +387.1 ps (shift: crossing path, 8.4 ps below 1.2) | +190.6, +395.5 ps | sign-off `slack` |
| setup at FF, func and shift | within 5 ps of 1.2 | +273.5, +548.5 ps | +273.5, +537.8 ps (shift: crossing path, 7.9 ps below 1.2) | +278.0, +545.7 ps | sign-off `slack` |
| hold at SS, TT and FF | 0 ps or more, and within 5 ps of 1.2 | +30.5, +16.3, +10.2 ps | +30.5, +16.1, +10.2 ps | +31.4, +16.3, +10.8 ps | sign-off `slack` |
| `REVISION` at 0x24 | reads 0x00000103 on the ECO, 0 on the base | reads 0 | reads 0x00000103 on the RTL, the synthesized and the routed netlist | reads 0 | sign-off `bench`, `gatesim` (patched `ahb` run), `make eco-sim` |
| frozen base | no cell added, removed, resized or moved; base layers kept | n/a | 0 cells added, removed, resized or moved; base layers, placement, pins, pin order, outline, clock tree and M8, M9, V7, V8 unchanged; 22 nets rerouted | n/a | sign-off `frozen` |
| throughput, sustained and random order | 64 cycles | 64.00, 64.00 | 64.00, 64.00 | 64.00, 64.00 | sign-off `goals`, bench `workload`, `workload_random` |
| latency, 8 ranks, 8 lanes | 24 cycles (plan: 22) | 21 cycles in the bench; 23 at most in the model's 50,000 orders with gaps | 21 cycles in the bench | 21; the same 23 | sign-off `goals`, bench `latency`, model |
| issue among 16 flows | one cycle | issue path +97.3 ps at SS | +97.3 ps | +97.9 ps | bench `issueorder`, `make issue-path` |
| hold buffers | 2,500 or fewer | 818 | 818 | 627 | `make cell-count`, `make cell-count-eco` |
| placed cells | 75,000 or fewer | 71,375, 1,034 spares among them | 71,375 | 69,998 | sign-off `goals` |
| spare cells | 1% to 3% of the placed cells, every point within 30 um | 1.50% placed, 1.45% routed; largest distance 25.974 um | 9 used, 22 nets rerouted | none | `make spare-cells`, sign-off `frozen` |
| cell area | reported (goal 12,132.8 um2 or less) | 11,295.6 um2 | 11,295.6 um2 | 11,159.5 um2 | sign-off `goals`, `make cell-count` |
| power at TT, workload | reported (goal below 99.41 mW) | 98.32 mW, 64.36 mW of it SRAM (estimate) | 98.32 mW | 98.16 mW | sign-off `power`, `goals` |
| static IR drop | 3% per rail | 2.64% VDD, 2.56% VSS | 2.64% VDD, 2.56% VSS | 2.64%, 2.55% | sign-off `ir` |
| SLVT share by cell count | 32% or less | 0% | 0% | 0% | `make vt-mix` |
| RVT share by cell count | 30% or more | 86.45% | 86.45% | 85.50% | `make vt-mix` |
| leakage of the cells at TT, before and after the Vt recovery | reported | 0.0216, 0.0171 mW | 0.0216, 0.0171 mW | 0.0220, 0.0174 mW | `make vt-mix` |
| leakage of the cells at SS (100 C), before and after | reported | 0.2506, 0.2081 mW | 0.2506, 0.2080 mW | 0.2545, 0.2104 mW | `make vt-mix` |
| leakage of the SRAMs, TT and SS | reported | 1.03 mW (placeholder model, estimate) | 1.03 mW | 1.03 mW | `make vt-mix` |
| synthesized cells | reported | 63,247 | 62,876 (patched RTL) | 63,247 | sign-off `size` |
| outline | 44,100 um2 or less | 474.77 x 92.88 um = 44,096 um2 | same | same | sign-off `goals` |
| coverage | 90% lines and branches | 99.7%, 99.6% | 99.7%, 99.7% | 99.7%, 99.6% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| gate simulation | every run passes | 24 of 24 (12 runs, synthesized and routed netlists) | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| equivalence | routed netlist equal to the RTL | proved | proved against the patched RTL | proved | sign-off `equiv`, `rtl`, `make routed-equiv`, `make eco-routed-equiv` |
| timing models against the block | within 5 ps | SS both modes, TT and FF pass, largest difference 1.46 ps | SS both modes, TT and FF pass, largest difference 1.46 ps | 1.65 ps | `make handoff-check-base`, `make handoff-check` |

## Building

You need the tools of the ASAP7 flow on this machine: the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, Python 3, and the sign-off command
`signoff`, which judges every level of the design. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | what CI runs: model and lane checks, sign-off of the sources and bench of the base and of the ECO, the flow through global placement with its checks and the spare check, the equivalence check, the early sign-off and the floorplan check |
| `make sim` | every testbench run at 8 lanes; `make sim-lanes4` at 4 lanes |
| `make layout` | synthesis to the routed GDS in `build/flow/final` |
| `make routed-equiv` | the equivalence checker's proof of the routed netlist against the RTL |
| `make cell-count` | cells of the layout by class, spares as their own class, hold buffers traced to their pins, at most 2,500 of them; `make cell-count-eco` for the ECO's layout |
| `make hold-paths` | hold paths of each pin group split into their terms |
| `make handoff` | GDS, abstract LEF, Liberty, netlist, SPEF, and SDC for each mode and corner of the ECO's layout in `build/handoff`; `make handoff-base` writes the base's in `build/handoff_base` |
| `make handoff-check` | the timing models against the block at SS in both modes, TT and FF; `make handoff-check-base` for the base's views |
| `make spare-cells` | the spares' share of the placed cells, the largest distance to a cluster, their ties and places; `make spare-cells-eco` after the ECO |
| `make metal-eco` | the metal-only ECO on a copy of the routed base, in `build/eco/flow` |
| `make eco-sim` | every testbench run, `revision` included, on the patched RTL; `make eco-gate-revision` on its synthesized netlist |
| `make eco-routed-equiv` | the equivalence checker's proof of the ECO's routed netlist against the patched RTL |
| `make signoff` | the whole level from a clean checkout: the base and the ECO, the sign-off command on both configurations and the project's own checks on both layouts |

CI runs `.ci/run`, which calls `make test` (including `make lint`). Runs and their records are in
[runs/](runs/), the table of runs in [runs/runs.rst](runs/runs.rst). The project's own checks (`make checks`:
scan shift, four-state simulation of the RTL and the routed netlist, Vt mix and leakage, clocks and utilization;
with `make ci-floorplan-check`, `make handoff-check`, `make issue-path`, `make cell-count` and `make spare-cells`, and
for the ECO its bench runs) cover what the sign-off command does not measure. `make gate-bench` and `make power-ir` stood in for the
command's gate simulation and power checks while those could not run, and are no longer part of the own checks.
`make signoff` fails unless both verdicts are SIGNOFF PASS and every own check of both layouts passes; `make signoff
SIGNOFF_FLAGS=--record` also rewrites runs/signoff.csv, whose figures later runs must match within 2%.

## Metal-only ECOs

A change found after tape-out is made on the base's spare cells, so that only the signal metals and their vias
change. Release 1.3's `REVISION` register shows the steps, and a later ECO takes the same ones:

1. Write the RTL change and the testbench change as patches against the frozen sources, in eco/, and list them in
   `ECO_PATCHES` (eco/eco.mk). `make eco-sources` applies them to copies and refuses a patch that needs fuzz or an
   offset. Add a testbench run for the change to `ECO_SIM_RUNS`, and check with `make eco-sim` that the bench passes
   on the patched RTL and, with a target like `make eco-sim-base-revision`, that the new run fails on the base.
2. Write the change as a gate-level patch in the form of eco/revision.tcl: the nets that it reads, found by query,
   the gates by role, spare type and inputs, and the pins that move to the new nets. Only the spare types of the
   plan's table are available (*Spare cells*). Point `METAL_ECO_PATCH` (flow/metal_eco.mk) at it.
3. `make metal-eco` patches a copy of the routed base. It gives each gate the nearest free spare of its type,
   takes the spares' inputs off their ties, routes the changed nets again on the signal layers, and fails if an
   instance was added, removed, moved or resized. It writes the spare assignment and the crossing path's timing
   before and after to `build/eco/flow/reports`. Its check of the patched function is written for a new read-only
   register word, so another kind of change needs a check of its own there.
4. `make signoff` signs off the base with `signoff/are.toml` and the ECO with `signoff/are_eco.toml`, whose
   `[frozen]` table compares the ECO's layout with the base's DEF, and runs the own checks of both layouts.

