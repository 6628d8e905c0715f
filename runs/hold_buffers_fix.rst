Hold buffers taken out at their causes
======================================

The run record *Hold and repair buffers of release 1.0* found the cause of each group. This record covers the
layout runs that decided the fixes, each a whole ``make layout`` from the release 1.0 scripts with the changes
named in its row, judged at the clock stage first and then routed. Slacks are the flow's own (extracted wires,
functional mode at SS for setup, FF for hold, shift mode at SS for the crossing paths), which read a few ps apart
from sign-off's.

Fixes
-----

Scan order
   ``flow/scan_reorder.tcl``, sourced by the clock stage once the trees are built, cuts the core chains again from
   one path through the leaf clock nets. The path walks the clock tree depth first, the nearest subtree first, and
   visits the flops of each leaf by nearest neighbour. Chain count (16 core chains and the fabric chain), lengths
   (1,113 or 1,114), domains, scan ports and the synchronizer pairs stay as stitched, and the new order is written to
   ``scan_chains_cts.tsv``, which the scan shift check reads. Hops between leaf nets fell from 10,873 to 1,006 in
   run D and 971 in the final run. A first version that visited the leaves in two rows across the core left 1,004
   hops, but needed 136 more hold buffers at the clock stage (run C against D). The likely reason, not measured,
   is that its hops joined leaves with less of the tree in common, so less of their skew is removed as common
   path.

SRAM clock
   The SRAMs are fed four nets above their address registers' leaf (``SRAM_CLOCK_LEVELS``), three buffer delays
   ahead of the registers that drive them. The derivation is in the plan's clocking section. With three levels, 186
   ``wd_in`` pins still needed a buffer; with four, none.

Delay cells
   Hold repair may use the kit's ``HB1xp67`` to ``HB4xp67``, which the platform bars with every other
   fractional-drive cell. ``HB4xp67`` gives 34 ps at FF against 13 ps for a BUFx2. This is what took the ingress
   register from five buffers a pin to two: its hold need is fixed by the budget (see the cause record).

Ingress clock, tried and dropped
   The ingress registers were clocked from buffers of their own one level above their leaves. They then needed 387
   hold buffers instead of 531, but their outputs, now launched earlier, needed about 200 more downstream, and the
   port register skew limit (5% of the period) left no room for a second level. The change was taken out.

Scan enable tree
   ``flow/scan_enable_tree.tcl``, sourced by the stitching stage, removes global placement's tree on ``scan_en``
   (1,382 buffers and inverters) and builds one of BUFx4 leaves with at most 32 loads and BUFx12f buffers with at
   most 16 buffers each above them, cut from the core by halves: 561, 36 and 3 buffers. Its lower levels are
   ``dont_touch``, so that repair leaves them, and the top level is left to the port buffer and repair. A first tree
   of BUFx4 alone broke the slew limit on 63 of its middle nets, and repair then added 341 buffers to it; with the
   lower nets unprotected, the placement's setup repair split 224 leaf nets again.

Setup kept
   The fixes moved the routed setup slack by up to 15 ps either way from run to run. The routed ECO now repairs setup
   to 30 ps (``ECO_SETUP_MARGIN``, 5 before), and the flow's constraints close the clock crossings 60 ps inside their
   bound of one period, since bounded paths carry no clock uncertainty and the routed crossing paths came out as
   the worst of the shift mode (+44.9 ps in one run against +61.9 at release 1.0).

Runs
----

==== ============================================================ ====== ====== ====== ======= ======= ========
Run  Changes over release 1.0                                     Hold   Setup  Setup  Hold    Placed  Cell
                                                                  buffer func   shift  FF      cells   area um2
==== ============================================================ ====== ====== ====== ======= ======= ========
1.0  release, clean build of 58b09b1                              7,519  +23.4  +61.9  +9.0    80,019  12,660
B    scan order in rows, SRAM three levels, delay cells [#]_      1,166  +21.1  +70.5  +10.0   73,686  12,178
C    as B, SRAM four levels [#]_                                  1,008  +31.1  +79.2  +9.9    n.r.    n.r.
A    as B, ingress clock one level earlier [#]_                   1,225  +24.4  +70.6  +10.0   n.r.    n.r.
D    as C, scan order along the tree                              669    +16.3  +52.7  +9.9    73,208  n.r.
E    as D, setup margins 30 ps at the clock stage and the ECO     662    +31.3  +44.9  +9.9    73,353  12,142
F    as D, ECO setup margin 30 ps                                 669    +30.2  +109.6 +9.9    n.r.    n.r.
G    as F, crossings closed 60 ps inside their bound              909    +31.2  +113.6 +9.5    73,835  12,198
H    as G, scan enable tree (commit 663a0fc)                      699    +29.9  +182.8 +9.0    73,008  12,141
H2   as H, the clock-gate copies' scan enable nets released       698    +30.2  +132.4 +8.7    73,030  12,162
     (final, commit bc4607b)
==== ============================================================ ====== ====== ====== ======= ======= ========

.. [#] B placed and routed at 4 threads up to routing, the others at 8; the placement came out the same at both.
.. [#] C, A: placed at 4 threads. "n.r.": not recorded before the build folder was reused.
.. [#] A: ingress registers fed through one buffer of their own from the net two levels above their leaf.

The first clean sign-off of run H failed the slew limit on 342 scan enable pins at SS (worst 443 ps, on the SE
pin of a copy of ``u_adder.u_lane_gate``): the clock stage connects each clock-gate copy to its original's SE net,
a protected leaf of the scan enable tree, and repair could not buffer the longer wire. The clock stage now releases
those nets, and run H2 passed a sign-off slack and electrical run (``--only slack,electrical``): setup +39.9 ps
(func, SS) and +147.4 ps (shift, SS), hold +30.2 ps (SS) and +8.2 ps (FF), every electrical item. Its sign-off power
run gave 99.30 mW.

G changed the flow's constraints, so synthesis ran again (65,701 cells against 65,637) and G and H differ from D
to F from placement on. A sign-off timing run (``--only slack,electrical``) on G gave setup +31.3 ps (func, SS) and
+122.2 ps (shift, SS), hold +29.6 ps (SS) and +8.6 ps (FF), and passed every electrical item.

The hold buffers of run H by group (``make hold-paths``, extracted wires at FF; H2 has one fewer):

=========================== ============= ============= =================================================
Pins                        1.0           H             Slack without the buffers in H (mean)
=========================== ============= ============= =================================================
ingress ``D``               1,313 on 269  552 on 269    -35.3 ps, two delay cells a pin
SRAM ``wd_in``, ``addr_in`` 1,249 on 967  0             none needed
scan inputs                 about 4,775   66            +3 to +11 ps against the flow's 10 ps margin
other                       about 180     81            not sampled
=========================== ============= ============= =================================================

.. [#] Of the write queues, tracker state, adder, egress and banks. The scan inputs of the control, candidate,
   ingress and issue registers count under "other".

Cell area
---------

Against release 1.0, run H2 places 6,989 fewer cells for 6,821 fewer hold buffers, but its cell area is 498.3 um2
lower where the hold buffers alone took 528.7 um2 away. The logic grew by 147 cells and 41.7 um2: synthesis ran
again for the closer crossing bound (72 more cells), and the routed repair to 30 ps of setup upsized cells. Run H
came to 519.6 um2 against 528.7, and a run with smaller scan enable buffers (BUFx2 leaves, BUFx6f above) placed 325
more cells than H, with 1,244 hold buffers, so it was dropped. The area target is missed by 30.4 um2 (0.25% of the
cell area), the price of keeping setup within 5 ps of release 1.0.

Later: the attribution to the routed repair above was not measured, and the ECO's own log shows it resized only
119 cells. Run J of the run record *Release 1.1: cell area and hand-off check at every corner* traced the area to
the placement's setup repair, which ended 60.7 ps over its target, let placement and setup repair give the spare
slack back, and met the target (12,097.8 um2).

Not done
--------

The bank bus repeaters (1,334) and the broadcast trees of the RTL's fanout were left as they are (see the cause
record). The ingress register keeps two delay cells a pin, because its need comes from the budget and the 5%
derate over the whole clock latency. The runs were judged on the flow's timing; only G and the final run were
timed by the sign-off command.
