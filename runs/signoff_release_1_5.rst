Release 1.5 clean sign-off
==========================

Release 1.5 adds the dense outline ``are_dense`` (run records *Trial of the dense outline* and *Layout of the
dense outline*) and repairs the RTL and the constraints of every level (run record *Repairs of release 1.5*), so
all four levels were laid out again. This record covers the clean sign-off of all four, ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 3ee890a with ``build/`` empty and linked to an empty cache
folder. The clone lay beside the locked limits, so the lock check compared them. The layouts were built at 8
threads, and the sign-off command ran at ``-j 6``: ``are`` and ``are_fast`` side by side, then ``are_eco`` and
``are_dense`` side by side with the base's own checks, then the own checks of the other three levels. The run
took 117 minutes. A first start of the same run on commit 1c009ac was stopped in its sign-off phase, because the
CI rehearsal of that commit showed that the early sign-off refused the first constraints of ``scan_en``.

Verdicts
--------

::

    figures: bench_cycles_per_allreduce=64 bench_cycles_per_allreduce_random=64 bench_latency_cycles=21 synth_cells=63352 die_area_um2=44096 core_area_um2=41663 cell_area_um2=11306 wire_length_um=7.0415e+05 power_mw=98.345 period_ns=0.941 setup_slack_ns=0.026407 hold_slack_ns=0.009691 timed_endpoints=82058 exceptions=11 excepted_endpoints=792 max_delays_ns=0.941
    SIGNOFF PASS are: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_allreduce=64 bench_cycles_per_allreduce_random=64 bench_latency_cycles=21 synth_cells=63559 die_area_um2=44096 core_area_um2=41663 cell_area_um2=11313 wire_length_um=6.9884e+05 power_mw=109.74 period_ns=0.842 setup_slack_ns=0.021056 hold_slack_ns=0.009279 timed_endpoints=82058 exceptions=11 excepted_endpoints=792 max_delays_ns=0.842
    SIGNOFF PASS are_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_allreduce=64 bench_cycles_per_allreduce_random=64 bench_latency_cycles=21 synth_cells=63301 die_area_um2=44096 core_area_um2=41663 cell_area_um2=11306 wire_length_um=7.0446e+05 power_mw=98.345 period_ns=0.941 setup_slack_ns=0.026406 hold_slack_ns=0.009701 timed_endpoints=82058 exceptions=11 excepted_endpoints=792 max_delays_ns=0.941
    SIGNOFF PASS are_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_allreduce=64 bench_cycles_per_allreduce_random=64 bench_latency_cycles=21 synth_cells=63352 die_area_um2=36192 core_area_um2=34126 cell_area_um2=11172 wire_length_um=6.1355e+05 power_mw=97.048 period_ns=0.941 setup_slack_ns=0.037331 hold_slack_ns=0.010061 timed_endpoints=82058 exceptions=11 excepted_endpoints=792 max_delays_ns=0.941
    SIGNOFF PASS are_dense: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the four levels' rows of ``runs/signoff.csv`` instead of comparing, as ``--record`` asks. The
record had to be written again: the shift mode now times 82,058 endpoints, not 66,148, because ``scan_en`` is
free there, and it has 11 exceptions, not 12, because the case analysis on ``scan_en`` is gone. The ECO's frozen
check passed with 0 cells added, removed, resized or moved, and its stage rerouted 23 nets.

Timing
------

Worst slack at each corner in ps, from the sign-off's ``slack`` check, against release 1.4's and the dense
outline's first clean run (before the repairs):

======  ======  ===========  ===========  ===========  ===========  ===========  ===========
Mode    Corner  Setup, base  Hold, base   Setup, fast  Hold, fast   Setup,       Hold,
                                                                    dense        dense
======  ======  ===========  ===========  ===========  ===========  ===========  ===========
func    SS      +26.4        +32.3        +21.1        +29.3        +37.3        +31.4
func    TT      +174.7       +16.7        +146.5       +14.6        +195.3       +16.2
func    FF      +257.6       +9.7         +209.8       +9.3         +283.3       +10.1
shift   SS      +234.7       +32.3        +66.8        +29.3        +233.1       +31.4
shift   TT      +438.4       +16.7        +297.9       +14.6        +445.8       +16.2
shift   FF      +550.4       +9.7         +427.8       +9.3         +568.3       +10.1
before  SS      +37.5        +30.5        +30.9        +27.4        +28.1        +32.6
before  FF      +273.5       +10.2        +224.1       +4.3         +280.6       +10.4
======  ======  ===========  ===========  ===========  ===========  ===========  ===========

The rows *before* give the functional mode before the repairs. The ECO reads as the base, but for the shift mode
at SS (+213.2 ps). The worst setup paths at SS now run from ``out_ready`` into the egress FIFO's entry gate in
the base and the ECO (+26.4 ps), from ``in_data`` into the ingress register in the 1.1875 GHz grade (+21.1 ps)
and from ``u_issue.queue_count`` into itself in the dense outline (+37.3 ps). In the shift mode they are the
crossing from ``u_cdc.access_word`` into ``u_regs.access_rdata`` (base, ECO and dense outline) and the bound on
``rst_n`` (grade). The functional setup at SS moved by -11.1 ps in the base, -9.8 ps in the grade and +9.2 ps in
the dense outline, and every hold figure by 5.0 ps or less, the grade's at FF up from +4.3 ps to +9.3 ps. The
crossing path of the shift mode is above release 1.2's +125.9 ps again on every level. The static drop is 2.64% on VDD and
2.55% on VSS in the base and the ECO, 2.955% and 2.856% in the grade and 2.53% and 2.56% in the dense outline, at
SRAMs of bank 2.

Own checks
----------

Every own check passed: the four-state runs on the RTL and the routed netlist, the scan shift through all 17
chains (15,759 flops), the Vt mix, the clock report, the floorplan checks, the hand-off checks, the issue path, the
cell count, the spare cells, the grade's and the dense outline's floorplan comparisons with the base, and the ECO's
13 bench runs on the patched RTL with the ``revision`` run failing on the frozen RTL as it must and passing on the
patched netlist. The routed equivalence of each level was proved among the prerequisites.

=========================  ==============  ==============  ==============  ==============
Own check                  Base            ECO             1.1875 GHz      Dense
=========================  ==============  ==============  ==============  ==============
hand-off check, largest    1.80 ps         1.80 ps         3.66 ps         2.78 ps
issue path                 +127.9 ps       +127.9 ps       +97.8 ps        +111.1 ps
hold buffers               686             686             761             710
spare cells, placed        1.50%           9 used          1.48%           1.23%
Vt mix, RVT/LVT/SLVT       83.17/16.83/0   83.17/16.83/0   80.57/14.03/    83.60/16.40/0
                                                           5.40
leakage TT, before/after   0.0212/0.0196   0.0212/0.0196   0.0838/0.0538   0.0195/0.0184
leakage SS, before/after   0.2456/0.2305   0.2456/0.2305   0.6164/0.4302   0.2290/0.2195
=========================  ==============  ==============  ==============  ==============

Leakage is in mW. ``make signoff`` ended::

    signoff: are verdict SIGNOFF PASS
    signoff: are_fast verdict SIGNOFF PASS
    signoff: are_eco verdict SIGNOFF PASS
    signoff: are_dense verdict SIGNOFF PASS
    signoff: own checks passed

Not run
-------

The release runs (``signoff run --release``) of the four levels have not been run on this checkout.
