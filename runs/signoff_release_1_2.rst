Release 1.2 sign-off
====================

Release 1.2 is a revision of the RTL (run record *Random-order throughput*): a lone ingress queue head lets a node
of another flow read its bank first, and the ingress queues are 10 entries a side. This record covers its clean
sign-off, ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 8c30eb7 with ``build/`` empty and
linked to an empty cache folder. The run took 41 minutes from synthesis to the last own check, with the sign-off
command at ``-j 6`` and the layout at 8 threads.

Verdict
-------

The command ended with::

    figures: bench_cycles_per_allreduce=64 bench_cycles_per_allreduce_random=64 bench_latency_cycles=21 synth_cells=63247 die_area_um2=44096 core_area_um2=41663 cell_area_um2=11160 wire_length_um=7.1287e+05 power_mw=98.164 period_ns=0.941 setup_slack_ns=0.037459 hold_slack_ns=0.010818 timed_endpoints=66
    SIGNOFF PASS are: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` with::

    signoff: verdict SIGNOFF PASS, own checks passed

``lock`` had nothing to compare in the clone, which has no locked copy beside it, and ``record`` wrote
``runs/signoff.csv`` instead of comparing, as ``--record`` asks. Both run in ``signoff run --release`` (below). The
goals, each met::

    goals pass bench_cycles_per_allreduce 64 (at most 64)
    goals pass bench_max_latency_cycles 21 (at most 24)
    goals pass die_area_um2 44096 (at most 44100)
    goals pass bench_cycles_per_allreduce_random 64 (at most 64)
    goals pass placed_cells 69998 (at most 75000)
    goals pass cell_area_um2 11160 (at most 12133)
    goals pass power_mw 98.164 (at most 99.41)

The own checks passed: scan shift through all 17 chains, four-state runs of the RTL and the routed netlist, Vt mix
(RVT 85.50%, LVT 14.50%, no SLVT) with leakage, the clock report, the floorplan check, ``make handoff-check`` at SS
in both modes and at TT and FF (largest difference 1.65 ps), the issue path (+97.9 ps) and ``make cell-count``
(627 hold buffers).

Release bars
------------

``signoff run signoff/are.toml --release -j 6`` on a clone of commit 5fe5863 (the records of this run added to
8c30eb7), beside the locked copy and on the same build, took 38 minutes and ended with::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS are: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``.ci/run`` on a clean clone of 5fe5863 with an empty home folder passed in 10 minutes.

Figures against release 1.1
---------------------------

=========================================  ======================  ======================
Figure                                     Release 1.2             Release 1.1
=========================================  ======================  ======================
setup SS, func / shift                     +37.5 / +125.9 ps       +38.5 / +148.6 ps
setup TT, func / shift                     +190.6 / +395.5 ps      +189.1 / +412.7 ps
setup FF, func / shift                     +278.0 / +545.7 ps      +273.6 / +558.3 ps
hold SS / TT / FF                          +31.4 / +16.3 / +10.8   +34.0 / +18.0 / +11.8
random order, bench                        64.00                   64.80
synthesized cells (sign-off count)         63,247                  65,693
placed cells                               69,998                  72,789
cell area                                  11,159.5 um2            12,097.8 um2
hold buffers                               627                     724
repair buffers                             5,720                   5,690
power at TT, workload                      98.16 mW                99.15 mW
static IR drop, VDD / VSS                  2.64% / 2.55%           2.65% / 2.56%
leakage of the cells at TT, before/after   0.0220 / 0.0174 mW      0.0219 / 0.0190 mW
leakage of the cells at SS, before/after   0.2545 / 0.2104 mW      0.2584 / 0.2305 mW
issue path at SS                           +97.9 ps                +144.5 ps
=========================================  ======================  ======================

Every slack is within 5 ps of release 1.1's except the shift mode's setup at SS, 22.7 ps lower (run record
*Random-order throughput*, section *Shift mode at SS*). The shift mode's setup at TT and FF is 17.2 and 12.6 ps
lower for the same crossing path, with several hundred picoseconds of margin. The cells by class (``make
cell-count``):

=======================  ============  ============  =============  =============
Class                    Release 1.2   Release 1.2   Release 1.1    Release 1.1
                         cells         um2           cells          um2
=======================  ============  ============  =============  =============
hold buffers             627           48.4          724            57.9
repair buffers           5,720         454.3         5,690          450.8
scan enable tree         527           58.8          599            67.2
repair logic             603           63.3          549            55.4
clock tree buffers       1,093         255.1         1,285          301.7
port buffers             652           45.6          651            46.6
logic                    44,757        4,414.6       45,105         4,513.4
flops                    15,766        5,766.8       17,892         6,541.7
=======================  ============  ============  =============  =============

Of the hold buffers, 451 are on 271 pins of the ingress register, as in release 1.1 (561 on 267).

What was not run
----------------

The ECO flow that the release was first planned as was not built, because the change's fan-in cones exceed what
an ECO was to cover (run record *Random-order throughput*, section *Revision, not ECO*). The model's latency
search is random, not exhaustive. Release 1.1's layout was not rebuilt in this round; its figures are those of its
own clean run.
