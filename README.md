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

**Release 1.2** is commit 5fe5863. It closes the random rank order's throughput, which release 1.1 missed
(64.80 cycles per allreduce against 64): a lone ingress queue head now lets a node of another flow read its bank
first and writes a cycle later, and the ingress queues are 10 entries a side instead of 14. The testbench's
`workload_random` run measures 64.00 and the sustained `workload` run 64.00, with the latency at 21 cycles. The
change was planned as a functional ECO on release 1.1's routed database, but the registers that it changes (the
issue register, the queues and `in_ready`) have 4,182 cells in their fan-in cones, 6.6% of the synthesized cells
against the 2% that an ECO was to stay within, so it went in as a revision of the RTL through the whole flow
(run record [runs/throughput_random.rst](runs/throughput_random.rst)). The outline, pins, power grid and
constraints are release 1.1's.

Its layout and scripts are those of commit 8c30eb7. `make signoff SIGNOFF_FLAGS=--record`, run once from a clean
checkout of that commit with `build/` empty, ended with the sign-off command's verdict **SIGNOFF PASS** at level
`are` (27 checks passed, lock and record not applicable in that run, none open), and every own check passed;
`make handoff` and `make handoff-check` passed in that run at SS, TT and FF. `signoff run signoff/are.toml
--release` on a checkout of commit 5fe5863, on the same build, ended SIGNOFF PASS with 29 checks passed, the lock
and the record (18 of 18 figures) among them. `.ci/run` passed on a clean clone of 5fe5863. The later commits add documents, the run record, the layout picture and `runs/signoff.csv`
written by that run; none changes the layout (run record [runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst)).

Open items of release 1.2:

- The shift mode's setup slack at SS is +125.9 ps, 22.7 ps below release 1.1's, against the release's aim of at
  most 5 ps. Its worst path is the crossing from the fabric's access register to the core's read data register,
  bounded to one core period in both modes. Two layouts that closed the crossings tighter bought it back only at
  the cost of the functional setup (run record *Random-order throughput*, section *Shift mode at SS*).
- The model finds 7 arrival orders with gaps, in 50,000 random ones, in which the latency is 23 cycles, one above
  the plan's margin of 22 and one below the requirements' 24. Release 1.1's schedule gives the same orders the
  same 23 cycles (design review row QW-1). No RTL change was made for it.
- The order in which 16 flows offer their next beat in turn, beat-major, takes 68.44 cycles per allreduce in the
  model (release 1.1's schedule did not settle in it, 65.28 over 768 allreduces). No source sends it, and the
  specification does not hold it to the limit.
- The issue path's slack at SS fell from +144.5 ps to +97.9 ps, because each candidate also compares its flow
  with the flow of a waiting queue head. Issue still takes one cycle.

| release | commit | verdict | what changed |
|---|---|---|---|
| 1.0 | 6cfb43f | SIGNOFF PASS, clean run of 58b09b1; `make signoff` failed only on the random-order throughput | first release: layout, hand-off views and checks, integration notes |
| 1.1 (first run) | 674c0ad, figures from bc4607b | SIGNOFF PASS, clean run of bc4607b and `--release`; `make signoff` failed on the random-order throughput and the hand-off check at TT; cell area target missed | scan chains reordered along the clock tree, SRAMs clocked three buffer delays early, delay cells for hold, a scan enable tree, setup kept with a 30 ps routed repair and closer crossing bounds; hand-off check at TT and FF; leakage at SS; power split in the integration notes |
| 1.1 | 85a4f83, figures from 282b5d6 | SIGNOFF PASS, clean run of 282b5d6 and `--release`; `make signoff` failed only on the random-order throughput | as the first run, and spare slack given back for area in placement and setup repair; hand-off constraints for each corner; goal on the cell area |
| 1.2 | 5fe5863, figures from 8c30eb7 | SIGNOFF PASS, clean run of 8c30eb7 and `--release`; `make signoff` passes | revision of the RTL: a lone queue head waits for a node of another flow, 10-entry ingress queues; the random order in the sign-off bench with a goal of 64 cycles |

To build release 1.0 or 1.1, check out commit 6cfb43f or 85a4f83 into an empty folder and run `make signoff`
there with `build/` empty. Their layouts and figures are recorded in [runs/signoff_release.rst](runs/signoff_release.rst)
and [runs/release_1_1_final.rst](runs/release_1_1_final.rst).

RTL freeze: the RTL was frozen at commit 69f9ca3. One change was made after it for release 1.0, at commit 6e75eac,
for review row LR-3 (indexes in range), with unchanged behaviour. Release 1.2 changes the RTL at commit e1cab8c,
for the failing testbench run `workload_random`, and the changed sections of the plan were reviewed again (design
review, *Review of release 1.2's bank port schedule*). The outline is fixed at the freeze (474.768 x 92.88 um).

Known weaknesses, listed in [doc/verification.rst](doc/verification.rst): one mutant survives (it delays the
clearing of flow 8 within its bound, which was measured at release 1.1 and not again), and SRAM power and timing
rest on the SRAM model's placeholder power and typical-only timing. The DRC deck ran on 96 of the die's 480
windows. The ingress register keeps 451 of the 627 hold buffers, on 271 pins, because its budget's
minimum input delay of 0 and the 5% derate over its whole clock latency need them.

The figures below come from the clean run of commit 8c30eb7 ([runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst)),
with release 1.1's from the clean run of commit 282b5d6 beside them.

| target | limit | release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| setup at SS, 5% OCV, func and shift | 0 ps or more, and within 5 ps of 1.1 | +37.5 ps func; +125.9 ps shift, **22.7 ps below 1.1** | +38.5, +148.6 ps | sign-off `slack` |
| setup at TT and FF, func | within 5 ps of 1.1 | +190.6 ps (TT), +278.0 ps (FF) | +189.1, +273.6 ps | sign-off `slack` |
| hold at SS, TT and FF | 0 ps or more, and within 5 ps of 1.1 | +31.4 ps (SS), +16.3 ps (TT), +10.8 ps (FF) | +34.0, +18.0, +11.8 ps | sign-off `slack` |
| throughput, sustained order (ports in turn) | 64 cycles | 64.00 cycles per allreduce, steady state | 64.00 | sign-off `goals`, bench `workload` |
| throughput, random rank order | 64 cycles | 64.00 | 64.80, missed | sign-off `goals`, bench `workload_random` |
| latency, 8 ranks, 8 lanes | 24 cycles (plan: 22) | 21 cycles in the bench; 23 at most in the model's 50,000 orders with gaps | 21; the same 23 | sign-off `goals`, bench `latency`, model |
| issue among 16 flows | one cycle | next-cycle issue in all 256 flow pairs; issue path +97.9 ps at SS | +144.5 ps | bench `issueorder`, `make issue-path` |
| hold buffers | 2,500 or fewer | 627 | 724 | `make cell-count` |
| placed cells | 75,000 or fewer | 69,998 | 72,789 | sign-off `goals` |
| cell area | reported (goal 12,132.8 um2 or less) | 11,159.5 um2 | 12,097.8 um2 | sign-off `goals`, `make cell-count` |
| power at TT, workload | reported (goal below 99.41 mW) | 98.16 mW, 64.36 mW of it SRAM (estimate) | 99.15 mW | sign-off `power`, `goals` |
| static IR drop | 3% per rail | 2.64% VDD, 2.55% VSS | 2.65% VDD, 2.56% VSS | sign-off `ir` |
| SLVT share by cell count | 32% or less | 0% | 0% | `make vt-mix` |
| RVT share by cell count | 30% or more | 85.50% | 84.70% | `make vt-mix` |
| leakage of the cells at TT, before and after the Vt recovery | reported | 0.0220, 0.0174 mW | 0.0219, 0.0190 mW | `make vt-mix` |
| leakage of the cells at SS (100 C), before and after | reported | 0.2545, 0.2104 mW | 0.2584, 0.2305 mW | `make vt-mix` |
| leakage of the SRAMs, TT and SS | reported | 1.03 mW (placeholder model, estimate) | 1.03 mW | `make vt-mix` |
| synthesized cells | reported (the ECO's size, had it been one) | 63,247 | 65,693 | sign-off `size` |
| outline | 44,100 um2 or less | 474.77 x 92.88 um = 44,096 um2 | same | sign-off `goals` |
| coverage | 90% lines and branches | 99.7%, 99.6% | 99.6%, 99.3% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | same | sign-off `mutants` |
| gate simulation | every run passes | 24 of 24 (12 runs, synthesized and routed netlists) | 22 of 22 | sign-off `gatesim` |
| equivalence | routed netlist equal to the RTL | proved | proved | sign-off `equiv`, `rtl`, `make routed-equiv` |
| timing models against the block | within 5 ps | SS both modes, TT and FF pass, largest difference 1.65 ps | 1.36 ps | `make handoff-check` |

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
with `make ci-floorplan-check`, `make handoff-check`, `make issue-path` and `make cell-count`) cover what the sign-off command does not measure. `make gate-bench` and `make power-ir` stood in for the
command's gate simulation and power checks while those could not run, and are no longer part of the own checks.
`make signoff` fails unless the verdict is SIGNOFF PASS and every own check passes; `make signoff
SIGNOFF_FLAGS=--record` also rewrites runs/signoff.csv, whose figures later runs must match within 2%.
