Release 1.3 sign-off
====================

Release 1.3 keeps release 1.2's RTL. Its base layout carries 47 clusters of spare cells (run record *Spare cells in
the base layout*), and a metal-only ECO on the routed base adds the read-only register REVISION at 0x24 (run record
*Metal-only ECO: the REVISION register*). This record covers the clean sign-off of both, ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit dab1849 with ``build/`` empty and linked to an empty cache
folder. The clone lay beside the locked limits, so the lock check compared them. The run took 174 minutes from
synthesis to the last own check, with the layout at 8 threads and the sign-off command at ``-j 6``. The base's
sign-off took 79 minutes of it, and the ECO's 69, each beside other work (the CI run below, and the base's
own checks beside the ECO's sign-off).

Verdicts
--------

The base (``signoff/are.toml``) ended with::

    figures: bench_cycles_per_allreduce=64 bench_cycles_per_allreduce_random=64 bench_latency_cycles=21 synth_cells=63247 die_area_um2=44096 core_area_um2=41663 cell_area_um2=11296 wire_length_um=7.0286e+05 power_mw=98.323 period_ns=0.941 setup_slack_ns=0.037462 hold_slack_ns=0.010241 timed_endpoints=66148 exceptions=12 excepted_endpoints=792 max_delays_ns=0.941
    SIGNOFF PASS are: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO (``signoff/are_eco.toml``) ended with::

    figures: bench_cycles_per_allreduce=64 bench_cycles_per_allreduce_random=64 bench_latency_cycles=21 synth_cells=62876 die_area_um2=44096 core_area_um2=41663 cell_area_um2=11296 wire_length_um=7.0308e+05 power_mw=98.323 period_ns=0.941 setup_slack_ns=0.037462 hold_slack_ns=0.010202 timed_endpoints=66148 exceptions=12 excepted_endpoints=792 max_delays_ns=0.941
    SIGNOFF PASS are_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``make signoff`` with::

    signoff: are verdict SIGNOFF PASS
    signoff: are_eco verdict SIGNOFF PASS
    signoff: own checks passed

``record`` wrote ``runs/signoff.csv`` instead of comparing, as ``--record`` asks, and runs in ``signoff run
--release`` (below). The goals of the base, each met::

    goals pass bench_cycles_per_allreduce 64 (at most 64)
    goals pass bench_max_latency_cycles 21 (at most 24)
    goals pass die_area_um2 44096 (at most 44100)
    goals pass bench_cycles_per_allreduce_random 64 (at most 64)
    goals pass placed_cells 71375 (at most 75000)
    goals pass cell_area_um2 11296 (at most 12133)
    goals pass power_mw 98.323 (at most 99.41)

The frozen check and the goals of the ECO::

    frozen pass base_layers 0 changes
    frozen pass placement 0 changes
    frozen pass pins 0 changes
    frozen pass pin_order 0 changes
    frozen pass outline 0 changes
    frozen pass clock_tree 0 changes
    frozen pass layer/M8, layer/M9, layer/V7, layer/V8 0 changes
    goals pass cells_added 0 (at most 0)
    goals pass cells_removed 0 (at most 0)
    goals pass cells_resized 0 (at most 0)
    goals pass cells_moved 0 (at most 0)
    nets_rerouted 22

The ECO's other goals are the base's and were met with the same figures (placed cells 71,375, cell area 11,296
um2, power 98.323 mW, 64 cycles in both orders, latency 21). Its ``equiv`` proved the routed netlist against the
synthesized patched RTL, and ``rtl`` against the patched RTL itself. ``REVISION`` reads 0x00000103 in the patched
``ahb`` run on the RTL (``bench``) and on the synthesized and routed netlists (``gatesim``, 24 of 24).

The own checks of the base passed: scan shift through all 17 chains (15,766 flops), four-state runs of the RTL and
the routed netlist, Vt mix with leakage, the clock report, the floorplan checks of the placed and routed layout,
``make handoff-check-base`` at SS in both modes and at TT and FF (largest difference 1.46 ps), the issue path
(+97.3 ps), ``make cell-count`` (818 hold buffers) and ``make spare-cells``. The ECO's own checks passed on its
layout and its patched RTL: scan shift through all 17 chains, four-state runs, Vt mix with leakage, the clock
report, the floorplan check, ``make handoff-check`` at SS in both modes and at TT and FF (largest difference 1.46
ps), the issue path (+97.3 ps), ``make cell-count-eco`` (818 hold buffers) and ``make spare-cells-eco`` (9 spares
used, 931 unused and as in the base). ``make eco-routed-equiv`` proved the ECO's routed netlist against the patched
RTL before the sign-off ran.

The ECO's bench runs (``make eco-sim``, ``make eco-sim-base-revision`` and ``make eco-gate-revision``) joined its
own checks at commit f3a8f43, after this run. In the working build at that commit all 13 runs passed on the
patched RTL, the ``revision`` run failed on the frozen RTL as it must (``REVISION after reset: register 24 reads
00000000, expected 00000103``), and it passed on the synthesized netlist of the patched RTL.
``make own-checks-eco`` at the release commit 16f646a, on the same build, then passed in 12 minutes with them::

    checks: four-state, scan shift, Vt mix and clock report passed
    sim: all 13 runs passed at 8 lanes
    eco: the revision run fails on the frozen RTL as it must
    eco: revision run passed on build/eco/synth/are.v

Release bars
------------

``signoff run signoff/are.toml --release -j 12`` on a clone of the release commit 16f646a, beside the locked copy
and on the same build, took 57 minutes and ended with::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS are: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/are_eco.toml --release -j 14`` on the same clone and build then took 63 minutes and ended
with::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS are_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` on a clean clone of dab1849 with an empty home folder passed in 25 minutes, the ECO's ``lock``,
``design`` and ``bench`` among its steps::

    SIGNOFF PARTIAL are_eco (not signed off): 2 passed; not applicable: lock; not run: coverage, mutants, ...
    test: all CI steps passed

Figures
-------

The base's figures are those of run S1, exactly, since the layout ran at the same thread count from the same
inputs. Release 1.2's are from its clean run at commit 8c30eb7 (run record *Release 1.2 sign-off*).

=========================================  ======================  ======================  ======================
Figure                                     Base                    ECO                     Release 1.2
=========================================  ======================  ======================  ======================
setup SS, func / shift                     +37.5 / +151.5 ps       +37.5 / +107.3 ps       +37.5 / +125.9 ps
setup TT, func / shift                     +191.1 / +411.3 ps      +191.1 / +387.1 ps      +190.6 / +395.5 ps
setup FF, func / shift                     +273.5 / +548.5 ps      +273.5 / +537.8 ps      +278.0 / +545.7 ps
hold SS / TT / FF                          +30.5 / +16.3 / +10.2   +30.5 / +16.1 / +10.2   +31.4 / +16.3 / +10.8
throughput, sustained / random             64.00 / 64.00           64.00 / 64.00           64.00 / 64.00
latency, bench                             21                      21                      21
synthesized cells (sign-off count)         63,247                  62,876 (patched RTL)    63,247
placed cells                               71,375                  71,375                  69,998
spare cells, share of placed cells         1,034, 1.50%            1,034 (9 used)          none
largest distance to a cluster              25.974 um               25.974 um               none
nets_rerouted                              n/a                     22                      n/a
cell area                                  11,295.6 um2            11,295.6 um2            11,159.5 um2
hold buffers                               818                     818                     627
power at TT, workload                      98.32 mW                98.32 mW                98.16 mW
static IR drop, VDD / VSS                  2.64% / 2.56%           2.64% / 2.56%           2.64% / 2.55%
RVT share by count                         86.45%                  86.45%                  85.50%
leakage of the cells at TT, before/after   0.0216 / 0.0171 mW      0.0216 / 0.0171 mW      0.0220 / 0.0174 mW
leakage of the cells at SS, before/after   0.2506 / 0.2081 mW      0.2506 / 0.2080 mW      0.2545 / 0.2104 mW
issue path at SS                           +97.3 ps                +97.3 ps                +97.9 ps
coverage, lines / branches                 99.7% / 99.6%           99.7% / 99.7%           99.7% / 99.6%
mutants, all / control                     29 of 30 / 20 of 20     29 of 30 / 20 of 20     29 of 30 / 20 of 20
=========================================  ======================  ======================  ======================

The leakage figures come from the Vt-mix reports of the hand-off views, ``before`` being the netlist ahead of the
Vt recovery. The ECO's leakage after the recovery differs from the base's only by the nine spares whose inputs
left their ties.

Every slack of the base lies within 5 ps of release 1.2's or above it. The shift mode's setup at SS is 25.6 ps
better than release 1.2's on the same crossing path (``u_cdc.access_word[1]`` to ``u_regs.access_rdata[10]``), back
near release 1.1's +148.6 ps. On the ECO the same path ends at ``u_regs.access_rdata[0]`` through the
decode, at +107.3 ps, 44.2 ps below the base and 18.6 ps below release 1.2. It is the only path that the ECO moves:
the shift mode's setup at TT and FF falls by 24.2 and 10.7 ps on it, every other setup slack of the ECO equals
the base's, and hold changes by 0.2 ps at most. The ECO's stage timed the same crossing with the layout tool's extraction
(``build/eco/flow/reports/crossing.rpt``)::

    eco: shift before crossing access_word to access_rdata: setup slack 127.1 ps to u_regs.access_rdata[10]$_DFFE_PP_/D
    eco: shift after crossing access_word to access_rdata: setup slack 80.4 ps to u_regs.access_rdata[0]$_DFFE_PP_/D

The cause is the decode's depth and its wire. The word bits pass five levels of gates: the decode on spares of
cluster 03 in the control strip, the AND2 with the load enable in cluster 02, and an OR2 at each of the three D
inputs in clusters 02 and 01. The new and
changed nets have 446.0 um of wire, against 228.2 um on those nets before. The crossing's bound is one core period
(941 ps), and the path keeps 107 ps of it. The release's targets except this path.

The spare cells (``make spare-cells``, ``make cell-count``):

=====================================  ==========================================================
Figure                                 Base and ECO
=====================================  ==========================================================
spares by type, each RVT               per cluster: TIELOx1 2, INVx2 3, BUFx2 2, BUFx4 1,
                                       NAND2x1 2, NOR2x1 2, AND2x2 1, OR2x2 2, AOI21x1 1, OAI21x1 1,
                                       AOI22x1 1, OAI22x1 1, XOR2x1 1, SDFHx1 2; 47 clusters
spare cells                            1,034 (94 of them tie cells), 119.9 um2
share of the placed cells              1.50% of the placed layout's 68,706 counted cells;
                                       1.45% of the routed layout's 71,383
largest distance to a cluster          25.974 um at (233.874, 2.160), core's bottom row (limit 30)
spares used by the ECO                 9 of 940 gates: 2 NOR2x1, 2 NAND2x1, 2 AND2x2, 3 OR2x2
nets_rerouted                          22 (9 new, 6 word bits, the load enable, 3 old D nets,
                                       3 tie nets)
=====================================  ==========================================================

The base's cells by class against release 1.2's:

=======================  ============  ============  =============  =============
Class                    Release 1.3   Release 1.3   Release 1.2    Release 1.2
                         cells         um2           cells          um2
=======================  ============  ============  =============  =============
spare cells              1,034         119.9         0              0
hold buffers             818           63.3          627            48.4
repair buffers           5,632         444.9         5,720          454.3
scan enable tree         526           58.6          527            58.8
repair logic             712           72.9          603            63.3
clock tree buffers       1,271         263.4         1,093          255.1
port buffers             652           46.2          652            45.6
logic                    44,710        4,408.9       44,757         4,414.6
flops                    15,766        5,764.9       15,766         5,766.8
=======================  ============  ============  =============  =============

Of the hold buffers, 577 are on 269 pins of the ingress register (451 on 271 at release 1.2). Their cause was not
analysed again in this release. The hold repair of the routed layout added 134 of them (684 after the clock tree),
and the limit is 2,500.

What was not run
----------------

No spare flop was clocked, so the method that the specification gives for one has not been run. The ECO stage's
retry on a router stop for a pin without an access point did not occur and is not tested. Release 1.2's layout was
not rebuilt in this round. Its figures are those of its own clean run.
