First layout to GDS
===================

This run took the block from the global route through detailed routing, the
timing ECO, the Vt recovery and the GDS (``make layout``), then wrote the
hand-off views (``make handoff``). The whole chain from synthesis takes about
two minutes on eight threads. The RTL kept changing during the run, and the
figures below are from the RTL of 00:47 (66,642 cells after synthesis).

Detailed routing on M2 to M7 ended with no violation after three passes, and
fill went in with decap cells first, since single-site fillers alone took
496,000 instances. The ECO stage extracts the routed wires, repairs limits,
setup with 5 ps of margin and hold with 5 ps, keeps the routed cells in place,
routes the changed nets again and refills. The Vt recovery swaps LVT cells
with 40 ps of setup slack or more to their RVT twins, in batches of 2,000, and
puts back each swapped cell that ends under 15 ps, with no new routing.

=============================== ============ ============ ============ ============
Stage (flow SDC)                SS setup     SS hold      FF setup     FF hold
=============================== ============ ============ ============ ============
clock tree, after repair        +10.5 ps     +26.6 ps     +239.9 ps    +9.9 ps
ECO on extracted wires          +24.3 ps     +29.0 ps     +285.5 ps    +8.7 ps
Vt recovery                     +15.1 ps     +29.0 ps     +271.3 ps    +8.7 ps
=============================== ============ ============ ============ ============

With the sign-off constraints, ``make timing`` reads the final database::

    timing: func slow setup 15.1 ps, tns 0.0 ps, hold 29.0 ps
    timing: func fast setup 271.3 ps, tns 0.0 ps, hold 8.7 ps
    timing: shift slow setup 56.0 ps, tns 0.0 ps, hold 29.0 ps
    timing: shift fast setup 524.3 ps, tns 0.0 ps, hold 8.7 ps

Vt mix
------

``make vt-mix`` counts the routed netlist and runs the leakage at TT, before
(the ECO's DEF) and after the recovery. On the RTL of 00:33 (72,957 cells):

=========== ============ ============ ============ ==================
Netlist     RVT          LVT          SLVT         cell leakage, TT
=========== ============ ============ ============ ==================
before      87.5%        12.5%        0%           0.0166 mW
after       92.9%        7.1%         0%           0.0134 mW
=========== ============ ============ ============ ==================

The SRAMs add 1.03 mW of leakage in their typical view either way. Timing
repair never uses SLVT here (``DONT_USE_CELLS``), since it closes without it.

Sign-off timing
---------------

``signoff run --only slack,electrical,clocks`` on the first final DEF failed
one item::

    FAIL  electrical   18 of 19 items passed, 293 s
      fail port_buffers: 41 ports meet logic with no buffer or pad between: haddr[2], ...

Repair had put buffers on most ports, but not on the AHB-Lite inputs, whose
paths have 2 ns of room. The placement stage now runs ``buffer_ports`` with
``BUFx2`` (RVT) before repair. The next run passed all three checks::

    PASS  electrical   19 of 19 items passed, 218 s
    PASS  slack        36 of 36 items passed, 219 s
    PASS  clocks       16 of 16 items passed, 1153 s
    figures: period_ns=0.941 setup_slack_ns=0.018663 hold_slack_ns=0.011016

That run read the layout of 00:33. The layouts of later RTL were timed by the
flow only.

Checks of the flow's own scripts
--------------------------------

The GDS merge refuses a cell without layout. Given the RVT cell layouts only,
it stopped with ``gds: FAIL 86 cells have no layout: AND2x2_ASAP7_75t_L ...``.
The Vt recovery refuses a mix that misses its targets. With RVT set to 95% or
more it stopped with ``vt: the mix misses RVT 95% or more and SLVT 32% or
less`` and wrote no database.

Not run
-------

DRC and LVS of the GDS, and the whole sign-off, were not run in this record.
