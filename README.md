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

The block is **not signed off**. The first whole sign-off on the routed layout of the frozen RTL ended SIGNOFF
FAIL with 25 checks passed (record in [runs/signoff_first.rst](runs/signoff_first.rst)). Setup, hold, DRC, LVS,
routing, equivalence, crossings, bench, coverage and mutants pass. Open, each in [signoff/pending](signoff/pending):

- gate simulation of the routed netlist fails from its first result, although the netlist is proved equal to the
  RTL; it starts with the swap to scan flops, and the evidence points at the sign-off command's gate simulation,
  so the row is marked as a possible fault of the command. The project's stand-in, the bench on the routed netlist
  with the kit's own cell models, has not been run yet;
- power and static IR drop, which need that workload on the routed netlist, are not measured;
- runs/signoff.csv, which a clean whole run records;
- the equivalence checker's own proof of the routed netlist (`make routed-equiv`), which ends undecided on the clock-gate copies of the clock tree; the sign-off command's equiv and rtl checks prove that netlist equal.

RTL freeze: the RTL is frozen at commit 69f9ca3. From then on an RTL change needs a reason from a report, a review
or a failing test. The outline follows from 54% starting utilization of that netlist. The figures below come from
the sign-off run on the layout of commit ead34aa with that RTL, unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, func and shift | 0 ps or more | +22.9 ps func, +156.5 ps shift | signoff_first |
| hold at SS and FF | 0 ps or more | +9.6 ps (FF), +31.6 ps (SS) | signoff_first |
| static IR drop | 3% per rail | not measured | pending |
| SLVT share by cell count | 32% or less | 0% | signoff_first, `make vt-mix` |
| RVT share by cell count | 30% or more | 80.1% | signoff_first, `make vt-mix` |
| leakage at TT | reported | 0.0244 mW cells, 1.03 mW SRAM (estimate) | signoff_first |
| latency, 8 ranks, 8 lanes | 24 cycles | 21 cycles (every arrival order) | bench `+test=latency` |
| throughput, 8 ranks x 8 beats | 64 cycles | 64.0 cycles per allreduce | bench `+test=workload` |
| issue among 16 flows | one cycle | one cycle, from registered ready flags | doc/plan.rst |
| planned size | about 50,000 placed cells | 66,662 synthesized, 82,986 placed | signoff_first |
| outline | about 5:1, 54% starting utilization | 474.77 x 92.88 um die (5.1:1), 58.3% routed | signoff_first |
| coverage | 90% lines and branches | 99.6%, 99.3% | signoff_first |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff_first |

## Building

You need the tools of the ASAP7 flow on this machine: the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, Python 3, and the sign-off command
`signoff`, which judges every level of the design. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | what CI runs: model and lane checks, sign-off of the sources and bench, the flow through global placement with its checks, the equivalence check, the early sign-off and the floorplan check |
| `make sim` | every testbench run at 8 lanes; `make sim-lanes4` at 4 lanes |
| `make layout` | synthesis to the routed GDS in `build/flow/final` |
| `make handoff` | GDS, abstract LEF, Liberty, netlist, SPEF and SDC in `build/handoff` |
| `make signoff` | the whole level from a clean checkout, the sign-off command and the project's own checks |

CI runs `.ci/run`, which calls `make test`. Runs and their records are in [runs/](runs/), the table of runs in
[runs/runs.rst](runs/runs.rst). The project's own checks (`make checks`: scan shift, four-state simulation, Vt
mix and leakage, clocks and utilization, and `make ci-floorplan-check`) cover what the sign-off command does not
measure.
