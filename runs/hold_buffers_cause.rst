Hold and repair buffers of release 1.0
======================================

Release 1.0 placed 80,019 cells over 65,629 synthesized, with 7,519 hold buffers and 6,676 repair buffers among
them (run record *Cell count by class*). This record reads why each group of them is there, on the released layout
(the clean build of commit 58b09b1) before anything was changed.

The hold paths were read with ``make hold-paths`` (``flow/hold_paths.tcl``) on the released database with the
sign-off run's FF parasitics, and again at SS for the ingress register::

    make hold-paths FLOW_BUILD=<release build> HOLD_SPEF=<release sign-off>/parasitics/FF.spef
    make hold-paths FLOW_BUILD=<release build> HOLD_SPEF=<release sign-off>/parasitics/SS.spef HOLD_CORNER=slow

For each group it takes 20 pins that hold buffers serve, spread from the most buffered down, and splits their
minimum-delay path into its terms. The repair buffers were traced to the root of the tree that they belong to with
``tests/cell_classes.py`` on the stage DEFs of the same build.

Hold buffers
------------

The mean terms at FF, in ps. "Slack without" is the sign-off slack less the hold buffers' delay. Launch is the
reference register's clock for a port and the driving register's clock otherwise, early-derated; capture is
late-derated.

================================= ======= ======= ====== ===== ===== ====== ======= ======= ==========
Pins (pins served, buffers)       Launch  Capture Data   Hold  Unc.  CRPR   Buffers Slack   Slack
                                  clock   clock   [#]_                      delay           without
================================= ======= ======= ====== ===== ===== ====== ======= ======= ==========
ingress ``D`` (269, 1,313)        245.6   282.0   14.1   7.1   8.0   0      66.4    +29.5   -36.9
SRAM ``wd_in`` (923, 1,203)       248.3   270.7   51.9   50.0  8.0   -27.7  21.1    +20.1   -0.9
SRAM ``addr_in`` (44, 46)         248.8   273.2   52.6   50.0  8.0   -29.9  19.3    +19.4   +0.1
write queue ``SI`` (3,373, 3,812) 241.0   282.3   36.3   7.8   8.0   -25.2  19.5    +23.9   +4.4
other ``SI`` (about 800, 963)     242-248 283-291 34-41  7-9   8.0   -21-25 19-23   +23-26  +2 to +5
================================= ======= ======= ====== ===== ===== ====== ======= ======= ==========

.. [#] Clock to output and wire and gate delay, without the hold buffers. For the ingress register it is the
   port buffer and its wires.

Ingress register
   The ingress registers sit within 6 ps of the mean clock arrival at FF and within 10 ps at SS, against the budget's
   reference register at the mean, so they are not late. The check that needs the delay is the crossbar's minimum
   input delay of 0 against that reference, and a path launched from a port at a reference pin gets no clock
   reconvergence pessimism removal. The 5% derate therefore applies to the whole latency on both sides, 0.1 x 263
   ps = 26 ps at FF (47 ps at SS, where the path needed 42.6 ps more), on top of 10 ps of lateness, 8 ps of
   uncertainty, the hold time and the flow's 10 ps margin. The port buffer gives 14 ps, and a BUFx2 hold buffer 11.5
   ps, so each pin took five. This term is set by the specification's budget, the 5% derate and the tree's latency,
   not by the layout's design.

SRAM write data and address
   The SRAM model's hold time of 50 ps is the term. The SRAMs were clocked about 12 ps ahead of their write-data
   registers, fed two nets above the address registers' leaf, which left the 50 ps plus 8 ps of uncertainty just
   above the 52 ps of clock to output and inverter. Every pin then needed one buffer to reach the flow's margin.

Scan inputs
   A scan input needs hold delay only where its driver hangs on another leaf clock net (4,259 of 10,873 such pins
   took buffers, none of the 7,001 driven from the same leaf). The term is the skew between the two leaves after
   pessimism removal, 16 ps, which with the hold time and uncertainty comes to 32 ps against 36 ps of clock to
   output. The sign-off slack without buffers is +4.4 ps, so most of these pins took one buffer only because the
   clock stage repairs to a 10 ps margin on placement estimates. The cause is the stitching order: the chains were
   cut into horizontal bands 5.8 um high before the tree existed, so consecutive flops crossed leaf clusters of up
   to 40 um almost at every step.

Repair buffers
--------------

The 6,676 repair buffers belong to 2,748 trees. Their names show when each was inserted: 4,189 come from global
placement's timing-driven repair, 130 from the placement's limit repair, 1,509 from its setup repair and 848 from
the setup repair after the clock tree.

============================================== ======== ======= ================================================
Root of the tree                               Buffers  Sinks   Repairs
============================================== ======== ======= ================================================
``scan_en`` port                               1,086    18,111  fanout (584 at the least), from a tree of 17
                                                                levels that global placement built and the
                                                                placement's setup repair rebuilt with BUFx3
782 small trees of the bank write-data and     1,334    1-4     wire length and slew on the 4 x 256-bit buses
side read buses                                         each    between the center and the bank channels
                                                                (median span 156 um, slack 118 to 342 ps)
decodes of the issued node to the tracker      about    190-243 fanout and capacitance (211-244 fF against
state (7 trees)                                150      each    46-92), not setup (slack 91-226 ps)
operand select bits ``forward_a``,             about    258     fanout and capacitance across the adder array
``forward_b`` and their copies (8 trees)       150      each
write index and result decodes (6 trees)       about    257     fanout and capacitance
                                               110      each
``u_side_west.select_q``                       29       527     fanout and capacitance
ingress flow-tag decode                        56       139     setup (51 of them after the clock tree)
``u_regs.group_size`` bits                     about    50      setup on a 200 um wire from the control strip
                                               30       each
============================================== ======== ======= ================================================

By unit of the root, the bank registers and side multiplexers hold 1,785, the tracker state 1,237, the scan enable
1,091 and the write queues 406. Fanout over 32 accounts for 349 trees and 2,952 buffers.

Only the scan enable's tree comes from a setting of the layout itself: the flow leaves ``scan_en`` free so that the
shift paths get hold repair, and global placement then buffers it like a signal, with small buffers and 17 levels.
The net is constant in both modes, so its tree has to meet only fanout, slew and capacitance. The broadcast trees
follow from the RTL's fanout (a 256-bit select or a decode to 128 registers), and the bus repeaters from the
floorplan's bank channels, which the outline fixed at RTL freeze. Neither was changed.

What was not read
-----------------

The hold paths were sampled, 20 pins a group, not read pin by pin. The repair trees' judgement rests on fanout, load
and slew with the buffers taken out in an unrouted copy, and on the slack through the root with the sign-off SS
parasitics, for the 40 largest trees and 25 sampled bus nets only. Which step of the placement's setup repair
rebuilt the scan enable tree was not established.
