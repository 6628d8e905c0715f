First layout to GDS
===================

This run took the block from the global route through detailed routing, the
timing ECO, the Vt recovery and the GDS (``make layout``), then wrote the
hand-off views (``make handoff``). The whole chain from synthesis takes about
two minutes on eight threads. The RTL kept changing during the run, and the
figures below are from the RTL of 00:47 (66,670 cells after synthesis, 82,986
after placement, repair and the tree, on a die of 474.8 x 92.9 um).

Detailed routing on M2 to M7 ended with no violation after three passes, and
fill went in with decap cells first, since single-site fillers alone took
496,000 instances. The ECO stage extracts the routed wires, repairs limits,
setup with 5 ps of margin and hold with 5 ps, keeps the routed cells in place,
routes the changed nets again and refills. The Vt recovery swaps LVT cells
with 40 ps of setup slack or more to their RVT twins, in batches of 2,000, and
puts back each swapped cell that ends under 15 ps, or under the setup slack
before the swaps where that is lower, with no new routing. Its first version
held every design to 15 ps, and on a layout that came out of the ECO at
12.6 ps it put every swap back.

=============================== ============ ============ ============ ============
Stage (flow SDC)                SS setup     SS hold      FF setup     FF hold
=============================== ============ ============ ============ ============
clock tree, after repair        +6.4 ps      +27.7 ps     +254.9 ps    +10.0 ps
ECO on extracted wires          +12.6 ps     +30.2 ps     +278.7 ps    +8.6 ps
Vt recovery                     +13.0 ps     +30.2 ps     +272.4 ps    +8.6 ps
=============================== ============ ============ ============ ============

With the sign-off constraints, ``make timing`` reads the final database::

    timing: func slow setup 13.0 ps, tns 0.0 ps, hold 30.2 ps
    timing: func fast setup 272.4 ps, tns 0.0 ps, hold 8.6 ps
    timing: shift slow setup 26.7 ps, tns 0.0 ps, hold 30.2 ps
    timing: shift fast setup 501.6 ps, tns 0.0 ps, hold 8.6 ps

Vt mix
------

``make vt-mix`` counts the routed netlist and runs the leakage at TT, before
(the ECO's DEF) and after the recovery, on the RTL of 00:47:

=========== ============ ============ ============ ==================
Netlist     RVT          LVT          SLVT         cell leakage, TT
=========== ============ ============ ============ ==================
before      80.0%        20.0%        0%           0.0244 mW
after       91.2%        8.8%         0%           0.0169 mW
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

A third run, on the layout of 01:18 (RTL of 00:47, before the Vt recovery was
mended), passed the same three checks with 22.9 ps of setup slack and 9.6 ps
of hold slack. The final layout differs from it only in cell flavours, and it
passed too, but with 1.7 ps of setup slack (hold 9.6 ps). The flow read 13.0 ps
on the same database, so the recovery's margin of 15 ps leaves too little at
sign-off and should be raised.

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
Power and IR drop were not measured, because the workload fails in the gate
simulation of any netlist with scan flops (see the workload record).
