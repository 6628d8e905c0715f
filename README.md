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

The block is **not signed off**. The latest whole sign-off, on the routed layout of the frozen RTL built at
commit f97fb39, ended SIGNOFF OPEN: 25 checks passed, and only the three items below failed, each listed in
[signoff/pending](signoff/pending) as a fault of the sign-off command (record in
[runs/signoff_third.rst](runs/signoff_third.rst)). Setup, hold, DRC, LVS, routing, equivalence, crossings,
bench, coverage and mutants pass, and so does every own check of `make signoff`.

Open:

- the sign-off command's gate simulation fails every bench run on the routed netlist from its first result,
  while the synthesized netlist passes. The routed netlist is proved equal to the RTL by the command's equiv
  and rtl checks and by the equivalence checker (`make routed-equiv`), and the bench passes on it in the
  project's simulator with the kit's cell models (`make gate-bench`), which stands in for the check;
- the command's power and IR-drop checks, which take their activity from that gate simulation. The project's
  own check (`make power-ir`) stands in: 61.7 mW at TT for the workload, and 2.56% drop on VDD and 2.49% on
  VSS against the 3% limit.

Known weaknesses, listed in [doc/verification.rst](doc/verification.rst): one mutant survives (it delays the
clearing of flow 8 within its bound), and a fault in the issue arbiter's grant order passes every bench run.
The SRAM power in the power and drop figures rests on the SRAM model's placeholder values and the
specification's 5 mW an SRAM.

Closed since the first sign-off: the routed netlist's proof in the equivalence checker (the clock tree's
clock-gate copies are folded into their gates first, after a structural check), the stand-ins for gate
simulation, power and IR drop, the IR-drop target (the M8 and M9 straps now repeat every 10.8 um), and
runs/signoff.csv, which the latest run recorded.

RTL freeze: the RTL is frozen at commit 69f9ca3. From then on an RTL change needs a reason from a report, a review
or a failing test, and none was made. The outline follows from 54% starting utilization of that netlist. The
figures below come from the sign-off run on the layout of commit f97fb39, unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, func and shift | 0 ps or more | +21.9 ps func, +80.6 ps shift | signoff_third |
| hold at SS and FF | 0 ps or more | +9.3 ps (FF), +31.1 ps (SS) | signoff_third |
| static IR drop | 3% per rail | 2.56% VDD, 2.49% VSS (own check) | signoff_third, `make power-ir` |
| SLVT share by cell count | 32% or less | 0% | signoff_third, `make vt-mix` |
| RVT share by cell count | 30% or more | 89.3% | signoff_third, `make vt-mix` |
| leakage at TT, before and after the Vt recovery | reported | 0.0240 and 0.0182 mW cells, 1.03 mW SRAM (placeholder model) | signoff_third, `make vt-mix` |
| power at TT, workload | reported | 61.7 mW (own check) | signoff_third, `make power-ir` |
| latency, 8 ranks, 8 lanes | 24 cycles | 21 cycles (every arrival order) | bench `+test=latency` |
| throughput, 8 ranks x 8 beats | 64 cycles | 64.0 cycles per allreduce | bench `+test=workload` |
| issue among 16 flows | one cycle | one cycle, from registered ready flags | doc/plan.rst |
| planned size | about 50,000 placed cells | 66,662 synthesized, 83,031 placed | signoff_third |
| outline | about 5:1, 54% starting utilization | 474.77 x 92.88 um die (5.1:1), 58.3% routed | signoff_third |
| coverage | 90% lines and branches | 99.6%, 99.3% | signoff_third |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff_third |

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
| `make handoff` | GDS, abstract LEF, Liberty, netlist, SPEF and SDC in `build/handoff` |
| `make signoff` | the whole level from a clean checkout, the sign-off command and the project's own checks |

CI runs `.ci/run`, which calls `make test`. Runs and their records are in [runs/](runs/), the table of runs in
[runs/runs.rst](runs/runs.rst). The project's own checks (`make checks`: scan shift, four-state simulation, the
bench on the routed netlist, Vt mix and leakage, clocks and utilization, power and IR drop, and `make
ci-floorplan-check`) cover what the sign-off command does not measure or cannot run. `make signoff` fails unless
the verdict is SIGNOFF PASS and every own check passes; `make signoff SIGNOFF_FLAGS=--record` also rewrites
runs/signoff.csv, whose figures later runs must match within 2%.
