Release 1.4 sign-off
====================

Release 1.4 adds the 1.1875 GHz speed grade of the block, the level ``are_fast``, laid out from release 1.2's RTL
in release 1.3's outline (run record *Layouts of the 1.1875 GHz grade*), and keeps the 1.0625 GHz grade's two
levels, ``are`` and ``are_eco``, as released. This record covers the clean sign-off of all three, ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 959e20d with ``build/`` empty and linked to an empty cache
folder. The clone lay beside the locked limits, so the lock check compared them. The layouts were built at 8
threads, and the sign-off command ran at ``-j 6``, ``are`` and ``are_fast`` side by side (about 95 minutes), then
``are_eco`` beside the own checks of the other two.

Verdicts
--------

The 1.1875 GHz grade (``signoff/are_fast.toml``) ended with::

    figures: bench_cycles_per_allreduce=64 bench_cycles_per_allreduce_random=64 bench_latency_cycles=21 synth_cells=63013 die_area_um2=44096 core_area_um2=41663 cell_area_um2=11288 wire_length_um=6.9867e+05 power_mw=109.92 period_ns=0.842 setup_slack_ns=0.030883 hold_slack_ns=0.004291 timed_endpoints=66148 exceptions=12 excepted_endpoints=792 max_delays_ns=0.842
    SIGNOFF PASS are_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 1.0625 GHz base (``signoff/are.toml``) ended with the same figures as in release 1.3's clean run::

    figures: bench_cycles_per_allreduce=64 bench_cycles_per_allreduce_random=64 bench_latency_cycles=21 synth_cells=63247 die_area_um2=44096 core_area_um2=41663 cell_area_um2=11296 wire_length_um=7.0286e+05 power_mw=98.323 period_ns=0.941 setup_slack_ns=0.037462 hold_slack_ns=0.010241 timed_endpoints=66148 exceptions=12 excepted_endpoints=792 max_delays_ns=0.941
    SIGNOFF PASS are: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO (``signoff/are_eco.toml``) ended with release 1.3's figures too, its frozen check passing with 0 cells
added, removed, resized or moved and 22 nets rerouted, as the ECO stage now finds its load enable by the
netlist's structure::

    figures: bench_cycles_per_allreduce=64 bench_cycles_per_allreduce_random=64 bench_latency_cycles=21 synth_cells=62876 die_area_um2=44096 core_area_um2=41663 cell_area_um2=11296 wire_length_um=7.0308e+05 power_mw=98.323 period_ns=0.941 setup_slack_ns=0.037462 hold_slack_ns=0.010202 timed_endpoints=66148 exceptions=12 excepted_endpoints=792 max_delays_ns=0.941
    SIGNOFF PASS are_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the three levels' rows of ``runs/signoff.csv`` instead of comparing, as ``--record`` asks.

The longest ``set_max_delay`` of each grade (review row SG-2) is its own core period: 0.842 ns for ``are_fast``
and 0.941 ns for ``are`` and ``are_eco``. The goals of ``are_fast``, each met::

    goals pass bench_cycles_per_allreduce 64 (at most 64)
    goals pass bench_max_latency_cycles 21 (at most 24)
    goals pass die_area_um2 44096 (at most 44100)
    goals pass bench_cycles_per_allreduce_random 64 (at most 64)
    goals pass placed_cells 71586 (at most 75000)

Timing of both grades
---------------------

Worst slack at each corner in ps, from the sign-off's ``slack`` check:

=====  ======  ============  ============  ============  ============
Mode   Corner  Setup,        Hold,         Setup,        Hold,
               1.1875 GHz    1.1875 GHz    1.0625 GHz    1.0625 GHz
=====  ======  ============  ============  ============  ============
func   SS      +30.9         +27.4         +37.5         +30.5
func   TT      +162.1        +13.5         +191.1        +16.3
func   FF      +224.1        +4.3          +273.5        +10.2
shift  SS      +69.3         +27.4         +151.5        +30.5
shift  TT      +295.1        +13.5         +411.3        +16.3
shift  FF      +422.8        +4.3          +548.5        +10.2
=====  ======  ============  ============  ============  ============

The grade's worst setup path at SS runs from the issue stage's ``write_result`` register to a bank's write data
register (+30.9 ps), followed by a scan input port (+32.8 ps), the side multiplexer's select into an operand
register (+33.4 ps) and an adder lane (+35.8 ps). Its shift-mode worst path is the ``rst_n`` bound of 842 ps
(+69.3 ps), and at TT and FF the ``out_ready`` path to an egress clock gate's enable is the worst setup path. Hold
binds at the ``in_rank`` port into the ingress register, +4.3 ps at FF, where the input's hold budget is 0 ps
outside the block. The flow's own paths by class are in run record *Layouts of the 1.1875 GHz grade*.

Own checks
----------

``make own-checks-fast`` passed in the run: the four-state runs on the RTL and the routed netlist, the scan shift
through all 17 chains (15,766 flops), the Vt mix, the clock report, the floorplan checks of the placed and routed
layout, the hand-off check (largest difference 3.63 ps, ``ahb`` inputs in the shift mode at SS), the issue path
(+81.2 ps at SS against the 842 ps clock), the cell count (659 hold buffers), the spare cells (largest distance
25.974 um) and ``make grade-floorplan-check`` (outline, 8 macros, 1,034 spare cells and 671 pins as the base's,
placed and routed). The base's own checks gave release 1.3's figures again: hand-off check largest difference 1.46
ps, issue path +97.3 ps, 818 hold buffers, 86.45% RVT.
``make own-checks-eco`` passed with release 1.3's figures as well: the ECO's 13 bench runs on the patched RTL, the
``revision`` run failing on the frozen RTL as it must and passing on the patched netlist, the hand-off check of the
ECO's views (largest difference 1.46 ps), the issue path (+97.3 ps), 818 hold buffers and the spare cells.
``make signoff`` ended::

    signoff: are verdict SIGNOFF PASS
    signoff: are_fast verdict SIGNOFF PASS
    signoff: are_eco verdict SIGNOFF PASS
    signoff: own checks passed

The whole run took 3 hours 31 minutes (``Elapsed (wall clock) time 3:30:50``), of which the layouts, hand-off
views and equivalence checks of all three levels took 35 minutes.

Vt mix and leakage
------------------

From ``make vt-mix`` of each layout (cells without taps, fill, decap and macros; leakage in mW):

=======================  ============  ============
Figure                   1.1875 GHz    1.0625 GHz
=======================  ============  ============
RVT                      81.53%        86.45%
LVT                      11.28%        13.55%
SLVT                     7.19%         0%
leakage at TT, before    0.0869        0.0216
leakage at TT, after     0.0646        0.0171
leakage at SS, before    0.6286        0.2506
leakage at SS, after     0.4845        0.2081
=======================  ============  ============

The grade's 5,148 SLVT cells by unit, each counted with the first register group that its fan-out reaches: tracker
state 1,555, issue and bank schedule 864, adder lanes 774, candidates 774, operand, result and history registers
315, bank registers and side multiplexers 300, write queues 274, control 94, ingress register 92, egress 80, and
26 that reach only output ports.

The grade's routed layout is pictured in ``runs/layout_fast.png`` (from ``make layout-fast`` of this run).

Power, drop and size
--------------------

=============================  ==================  ==================
Figure                         1.1875 GHz          1.0625 GHz
=============================  ==================  ==================
power at TT, workload          109.92 mW           98.32 mW
of it the SRAMs (estimate)     71.90 mW            64.36 mW
IR drop VDD, VSS               2.957%, 2.857%      2.644%, 2.556%
cell area                      11,288.2 um2        11,295.6 um2
placed cells                   71,586              71,375
hold buffers                   659                 818
synthesized cells              63,013              63,247
=============================  ==================  ==================

The grade's power runs the workload at 842 ps, and its SRAMs draw 5.6 mW each in the IR analysis. The drop is worst
at the west SRAM of bank 2 in both grades.

CI
--

``.ci/run`` passed on a clean clone of commit 460f6ac, the commit after the clean run's, which changes only the
grade's CI checks, in 41 minutes at 4 threads, beside the clean run: the sources and bench of the base and the ECO,
the grade's lock and design checks, the flow through placement with its checks for the base and the grade, the
equivalence check and the early sign-off of both (the grade's with ``max_delays_ns=0.842``). An earlier CI run on
959e20d failed, because the grade's lock check alone judged nothing where no lock folder lies beside the clone.

Release runs
------------

``signoff run --release`` ran on a clone of commit 792536a, beside the locked limits and on the clean run's build.
The commits after the clean run's change the CI steps, the documents and the sign-off configurations'
``patience``, so the layouts, constraints and bench are those of 959e20d.

The first release run of the grade, ``signoff run signoff/are_fast.toml --release -j 14`` on commit 7c1d6a3, failed
after 77 minutes. The constraints audit at SS, which runs single-threaded, had not finished when the sign-off's
one-hour time-out stopped it (873 log lines written, against 1,002 in the clean run's complete log), so four checks
failed on the time-out and the record check missed their four figures; the 24 other checks passed::

    ERROR sdc          0 of 1 items passed, 4581 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); ...
    FAIL  record       13 of 14 items passed, 0 s
            fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL are_fast (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record; ...

The same audit had taken 53 minutes for ``are`` and 63 minutes for ``are_fast`` in the clean run. A release run of
``are`` that had started behind it was stopped after a few minutes, and commit 792536a sets ``patience = 2`` in
all three configurations, which doubles every time-out and changes no limit. The runs on 792536a:

``signoff run signoff/are_fast.toml --release -j 7`` and ``signoff run signoff/are.toml --release -j 7``, side by
side, took 88 and 76 minutes (the audits 55 and 50 minutes) and ended with::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=109.92 period_ns=0.842 setup_slack_ns=0.030883 hold_slack_ns=0.004291 timed_endpoints=66148 exceptions=12 excepted_endpoints=792 max_delays_ns=0.842
    SIGNOFF PASS are_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=98.323 period_ns=0.941 setup_slack_ns=0.037462 hold_slack_ns=0.010241 timed_endpoints=66148 exceptions=12 excepted_endpoints=792 max_delays_ns=0.941
    SIGNOFF PASS are: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/are_eco.toml --release -j 14`` then took 63 minutes (the audit 49 minutes), its frozen check
passing 10 of 10 items, and ended with::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=98.323 period_ns=0.941 setup_slack_ns=0.037462 hold_slack_ns=0.010202 timed_endpoints=66148 exceptions=12 excepted_endpoints=792 max_delays_ns=0.941
    SIGNOFF PASS are_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each release run's figures equal the clean run's.
