Clean sign-off of four levels before the repairs
================================================

Release 1.5 adds the dense outline ``are_dense`` (run records *Trial of the dense outline* and *Layout of the
dense outline*) and keeps ``are``, ``are_eco`` and ``are_fast`` as released in 1.4. This record covers the first clean
sign-off of all four levels, before release 1.5's repairs (run record *Repairs of release 1.5*), ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit fbb8de5 with
``build/`` empty and linked to an empty cache folder. The clone did not lie beside the locked limits, so the lock
check had nothing to compare (N/A); the lock passed in the dense outline's working sign-off and is compared by
CI. The layouts were built at 8 threads, and the sign-off command ran at ``-j 6``: ``are`` and ``are_fast`` side
by side (about 75 minutes), then ``are_eco`` and ``are_dense`` side by side with the base's own checks, then the
own checks of the other three levels. The run took 197.5 minutes.

Every layout of the clean build is byte for byte the one of the working build: the three released levels' DEFs
equal release 1.4's, and the dense outline's equals that of its first sign-off at 35f2edb.

Verdicts
--------

The dense outline (``signoff/are_dense.toml``)::

    figures: bench_cycles_per_allreduce=64 bench_cycles_per_allreduce_random=64 bench_latency_cycles=21 synth_cells=63247 die_area_um2=36192 core_area_um2=34126 cell_area_um2=11147 wire_length_um=6.2063e+05 power_mw=97.155 period_ns=0.941 setup_slack_ns=0.028079 hold_slack_ns=0.010447 timed_endpoints=66148 exceptions=12 excepted_endpoints=792 max_delays_ns=0.941
    SIGNOFF PASS are_dense: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its goals, each met::

    goals pass bench_cycles_per_allreduce 64 (at most 64)
    goals pass bench_max_latency_cycles 21 (at most 24)
    goals pass die_area_um2 36192 (at most 37710)
    goals pass bench_cycles_per_allreduce_random 64 (at most 64)
    goals pass placed_cells 69956 (at most 75000)
    goals pass die_area_um2 36192 (at most 36192)

The base and the 1.1875 GHz grade ended with release 1.4's figures::

    figures: bench_cycles_per_allreduce=64 bench_cycles_per_allreduce_random=64 bench_latency_cycles=21 synth_cells=63247 die_area_um2=44096 core_area_um2=41663 cell_area_um2=11296 wire_length_um=7.0286e+05 power_mw=98.323 period_ns=0.941 setup_slack_ns=0.037462 hold_slack_ns=0.010241 timed_endpoints=66148 exceptions=12 excepted_endpoints=792 max_delays_ns=0.941
    SIGNOFF PASS are: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_allreduce=64 bench_cycles_per_allreduce_random=64 bench_latency_cycles=21 synth_cells=63013 die_area_um2=44096 core_area_um2=41663 cell_area_um2=11288 wire_length_um=6.9867e+05 power_mw=109.92 period_ns=0.842 setup_slack_ns=0.030883 hold_slack_ns=0.004291 timed_endpoints=66148 exceptions=12 excepted_endpoints=792 max_delays_ns=0.842
    SIGNOFF PASS are_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ECO ended with release 1.4's figures, its frozen check passing with 0 cells added, removed, resized or moved
and 22 nets rerouted::

    figures: bench_cycles_per_allreduce=64 bench_cycles_per_allreduce_random=64 bench_latency_cycles=21 synth_cells=62876 die_area_um2=44096 core_area_um2=41663 cell_area_um2=11296 wire_length_um=7.0308e+05 power_mw=98.323 period_ns=0.941 setup_slack_ns=0.037462 hold_slack_ns=0.010202 timed_endpoints=66148 exceptions=12 excepted_endpoints=792 max_delays_ns=0.941
    SIGNOFF PASS are_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``record`` wrote the four levels' rows of ``runs/signoff.csv`` instead of comparing, as ``--record`` asks. The
rows of the three released levels equal the ones that release 1.4's clean run wrote, so their figures stay within
the record's 2%, at 0% difference.

Timing of the dense outline
---------------------------

Worst slack at each corner in ps, from the sign-off's ``slack`` check, against the base:

=====  ======  ============  ============  ============  ============
Mode   Corner  Setup,        Hold,         Setup,        Hold,
               dense         dense         base          base
=====  ======  ============  ============  ============  ============
func   SS      +28.1         +32.6         +37.5         +30.5
func   TT      +196.2        +17.0         +191.1        +16.3
func   FF      +280.6        +10.4         +273.5        +10.2
shift  SS      +117.2        +32.6         +151.5        +30.5
shift  TT      +392.8        +17.0         +411.3        +16.3
shift  FF      +545.7        +10.4         +548.5        +10.2
=====  ======  ============  ============  ============  ============

The dense outline's worst setup paths at SS run from ``u_issue.result_write`` into the issue unit's queue heads,
counts and entry flags (+28.1 ps), with about 68 ps of clock skew against them. Its shift-mode worst path is the
crossing from ``u_cdc.access_word`` into ``u_regs.access_rdata``, bounded to one core period (+117.2 ps). The
static drop is 2.53% on VDD and 2.57% on VSS, both at SRAMs of bank 2.

Own checks
----------

``make own-checks-dense`` passed in the run: the four-state runs on the RTL and the routed netlist, the scan
shift through all 17 chains (15,766 flops), the Vt mix (85.33% RVT, 14.67% LVT, no SLVT; leakage of the cells
0.0198 to 0.0172 mW at TT and 0.2318 to 0.2073 mW at SS), the clock report (``clk`` insertion delay 206.2 to
370.6 ps), the floorplan checks of the placed and routed layout, the hand-off check (largest difference 3.43 ps,
``ahb`` inputs in the shift mode at SS), the issue path (+103.8 ps), the cell count (602 hold buffers), the spare
cells (1.19% of the placed cells, largest distance 25.650 um) and ``make dense-floorplan-check`` (pins, layers and
order of every edge, and the macros' masters, orientations and order, as the base's, placed and routed). The
routed equivalence of ``make routed-equiv-dense`` was proved among the prerequisites.

The other levels' own checks gave release 1.4's figures again: the base's hand-off check 1.46 ps, issue path
+97.3 ps and 818 hold buffers; the grade's hand-off check 3.63 ps, issue path +81.2 ps, 659 hold buffers and its
floorplan comparison with the base passing; the ECO's 13 bench runs on the patched RTL, the ``revision`` run
failing on the frozen RTL as it must and passing on the patched netlist. ``make signoff`` ended::

    signoff: are verdict SIGNOFF PASS
    signoff: are_fast verdict SIGNOFF PASS
    signoff: are_eco verdict SIGNOFF PASS
    signoff: are_dense verdict SIGNOFF PASS
    signoff: own checks passed

Not run
-------

The release runs (``signoff run --release``) of the four levels have not been run on this checkout.
