Spare cells in the base layout
==============================

Release 1.3 keeps release 1.2's RTL and adds clusters of spare cells to its layout, so that a later fix can be
made by a metal-only ECO. The plan's section *Spare cells* derives the set and the pitch. This record covers the
first layout with them (run S1) and its sign-off, made in the working build at commit d7a6c46 with the layout
at 8 threads and the sign-off command at ``-j 6``.

The stage
---------

``flow/spares.tcl`` runs after the scan swap and before global placement. It finds the strips between the macros
by query and places 47 clusters of 22 cells, fixed (FIRM) and RVT, each in two neighbouring rows::

    spares: strip 2.16 to 21.114 um, 1 x 4 clusters
    spares: strip 39.994 to 54.054 um, 1 x 4 clusters
    spares: strip 72.934 to 72.954 um is too narrow for a cluster
    spares: strip 91.834 to 105.894 um, 1 x 4 clusters
    spares: strip 124.774 to 370.008 um, 9 x 3 clusters
    spares: strip 388.888 to 402.948 um, 1 x 4 clusters
    spares: strip 421.828 to 421.848 um is too narrow for a cluster
    spares: strip 440.728 to 454.788 um, 1 x 4 clusters
    spares: 22 cells a cluster, 44 inputs on 2 tie cells
    spares: 1034 cells in 47 clusters

The first try tied only the data inputs, because the flops' clock pins are of the CLOCK type and the stage took
SIGNAL pins alone. The DEF showed the clock pins open, and the stage now ties inputs of both types. A second try
stopped on a tie net made dont_touch before its pins were connected (ODB-0373); the flag is now set after them.

Three checks then reported the spare flops, which is what their tied-off clocks make them:

* The placement checks of CI (``check_setup``) listed 94 unclocked register pins, all spare flops' clock pins.
  The check now passes over the clock pins of flops whose clock net a tie cell drives, and only those, and it
  still failed when one real flop (``u_regs.access_rdata[0]``) had its clock pin disconnected.
* The floorplan check counted 15,860 scan flops against 15,766 in the chains. It now leaves out flops whose clock
  is on a tie net, and it failed when that real flop's clock pin was moved onto a spare tie net (15,765 against
  15,766).
* The scan shift run of the sign-off's own checks failed with ``94 scan flops on no chain``. It now leaves out
  flops whose clock traces back to a tie cell, and a chain flop whose clock was moved onto a tie net still fails
  it (``chain 15: u_regs.access_rdata[0]$_DFFE_PP_ is clocked from TIELOx1_ASAP7_75t_R``).

The stitching stage leaves out the same flops, so the chains kept 15,766 flops in 17 chains as before. The
equivalence checks needed no entry: the sign-off's ``equiv`` and ``rtl`` passed with the spares in the netlist.

Figures
-------

``tests/spare_cells.py`` on the placed and routed DEFs, against the spare stage's own DEF::

    spare_cells: ok     1034 spares, ties included, are 1.50% of the counted cells (limits 1.0% to 3.0%)
    spare_cells: sampled 3951216 points: every 0.054 um along the bottom edge, centre line and top edge of each of 1928 rows
    spare_cells: ok     largest Manhattan distance from a row to the nearest spare cluster is 25.974 um at (233.874, 2.160) in row ROW_0, nearest cluster 21 (limit 30 um, 0 sampled points over it)
    spare_cells: ok     every spare keeps the master, location, orientation and status of the reference (0 do not)
    spare_cells: PASS

On the routed layout the spares are 1.45% of the 71,383 cells that the check counts. The largest distance lies
on the core's bottom row in the center, midway between two columns of clusters.

The sign-off command ended ``SIGNOFF PASS are: 29 passed`` on this layout, with the record check holding 18 of 18
figures within 2% of release 1.2's. The own checks passed except the scan shift run, which failed as above and
passed after its fix (17 chains, 15,766 flops).

=========================================  ======================  ======================
Figure                                     Run S1                  Release 1.2
=========================================  ======================  ======================
setup SS, func / shift                     +37.5 / +151.5 ps       +37.5 / +125.9 ps
setup TT, func / shift                     +191.1 / +411.3 ps      +190.6 / +395.5 ps
setup FF, func / shift                     +273.5 / +548.5 ps      +278.0 / +545.7 ps
hold SS / TT / FF                          +30.5 / +16.3 / +10.2   +31.4 / +16.3 / +10.8
placed cells                               71,375                  69,998
cell area                                  11,295.6 um2            11,159.5 um2
power at TT, workload                      98.32 mW                98.16 mW
static IR drop, VDD                        2.64%                   2.64%
hold buffers                               818                     627
RVT share by count                         86.45%                  85.50%
=========================================  ======================  ======================

Every slack is within 5 ps of release 1.2's or better. The shift mode's setup at SS is 25.6 ps better, back to
release 1.1's level. At release 1.2 its worst path was the crossing from the fabric's access register into the read
data register; which path sets it in run S1 was not read, because a later command emptied the run's report folder
before the paths were looked at. The placed cells grow by the 1,034 spares and by 343 other cells, 191 of them
hold buffers (818 against 627).
