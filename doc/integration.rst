Bitterroot ARE integration notes
================================

The ARE is one flat hard macro for the ASAP7 kit with eight ``fakeram_256x128`` SRAMs, closed at 1.0625 GHz at the
SS corner (0.63 V, 100 C). It sits between the crossbar on its north side and the port-buffer row on its south
side, and the switch carries eight copies, one for each group of eight endpoint ports. What the block does at its
ports and registers is specified in *Bitterroot ARE interface*, and its pipeline, floorplan and clocking in
*Bitterroot ARE specification*.

Release 1.4 adds a faster speed grade of the same block, with the core clock at 1.1875 GHz (842 ps), signed off
as the level ``are_fast`` (*Bitterroot ARE specification*, section *The 1.1875 GHz speed grade*). It is release
1.2's RTL laid out again in release 1.3's outline, with the same macro places, pins, pin order, spare cells and
power grid, so its abstract has the same pins and keep-outs as the 1.0625 GHz grade's, and ``make
grade-floorplan-check`` holds that. Its netlist, parasitics, timing models, stand-alone constraints and Vt-mix
report are its own: ``make handoff-fast`` writes them to ``build/fast/handoff``, and you must not mix them with the
1.0625 GHz grade's views. The grade has no metal-only ECO, so it reads 0 at ``REVISION`` (0x24). It places SLVT
cells, and in release 1.5 its cells leak about 2.7 times the 1.0625 GHz grade's at TT (0.0538 mW at TT and
0.4302 mW at SS after the Vt recovery, against 0.0196 mW and 0.2305 mW), so eight engines of the grade must be
held to the switch's hot-idle envelope. Its timing models leave out a full adder's arc from ``CON`` to ``SN`` (*Tools*, section *Notes*),
which makes a model optimistic where a port path's worst case crosses that arc. The grade's hand-off check
compares every port group of the models with the block's own timing within 5 ps at SS and FF in both modes and at TT.
Release 1.4 changes nothing in the 1.0625 GHz grade's layouts, whose views stay those of release 1.3.

Release 1.5 adds the dense outline, the same 1.0625 GHz block in a shorter die of the same height, signed off as
the level ``are_dense`` (*Bitterroot ARE specification*, section *The dense outline*). Its die is 389.664 x
92.88 um (36,192 um2) against 474.768 x 92.88 um, so eight engines take 681 um less of the crossbar's length. It is
the same RTL with the same constraints, macros standing upright, pin sides and pin order, and ``make
dense-floorplan-check`` holds the order against the base. The pins move with the shorter center: the north and
south pins run from x = 140.17 to 269.53 um, about 0.48 um apart, and the west pins keep their places. The block
has 36 VDD and 36 VSS straps on M9, at the base's pitch of 10.8 um. The level has no metal-only ECO, so it reads
0 at ``REVISION`` (0x24). ``make handoff-dense`` writes its views to ``build/dense/handoff``, and every one of them
is its own, so you must not mix them with another level's. The block's static drop is held to 3% as in the base,
and it draws the base's current over 82% of the length, so the switch's grid carries about 22% more current per
micrometre of crossbar where it feeds dense engines.

Release 1.5 also repairs two faults of the RTL and one of the constraints, and every level is laid out again
from the repaired RTL, the ECO on the new base. A result that waits at egress while its flow is cleared no
longer releases the flow's next round, and ``in_ready`` and ``out_valid`` are now their registers gated by the
synchronized core reset, so no transfer happens at the first edge that resets the logic behind them
(*Bitterroot ARE interface*, sections *Requests that meet* and *Core reset alone*). The sign-off mode ``shift``
now times ``scan_en`` into the registers of both clocks. The outlines, pins, keep-outs, supply pins and power grids are
unchanged, but every netlist, parasitics file, timing model, stand-alone constraint file and scan chain order is
new, so you must take every view of every level from release 1.5.

``scan_en`` reaches every flop and clock gate of both domains through a buffer tree along the block. Its
budget in mode ``shift`` is 3.0 ns (30% of the 10 ns shift period) outside the block against ``clk``, with
both clocks in phase, counted from the mean ``clk`` arrival at the registers as every port budget is, and hold is
timed with ``scan_en`` changing at the edge. The timing models of mode ``shift`` at SS and FF and its
stand-alone constraints carry these arcs, so the switch's distribution of ``scan_en`` to the eight engines is
timed against them. In functional operation ``scan_en`` must be held at 0.

Release 1.3 keeps release 1.2's RTL. Its base layout carries 47 clusters of spare cells (*Bitterroot ARE
specification*, section *Spare cells*) and was laid out again through the whole flow in the same outline, with
the same pins, keep-outs, power grid and constraints. A metal-only ECO on that base adds the read-only register
REVISION at 0x24 (*Bitterroot ARE interface*, section *Registers*). It rewires nine spare gates and changes
signal wires on M1 to M7 alone, so the ECO's layout has the base's cells, fill and clock tree. ``make handoff``
writes the views of the ECO's layout, and those are the views to integrate. Its netlist, parasitics and timing
models differ from release 1.2's, so you must take every view from release 1.3. The REVISION decode lengthens the
crossing from the fabric's access register into the read data register, which is bounded to one core period and
keeps positive slack. Release 1.3's figures are in run record *Release 1.3 sign-off*. Unless a section says
otherwise, the figures below are release 1.2's. In release 1.3's clean sign-off every slack of the base lies
within 5 ps of release 1.2's or above it, and the ECO moves only the crossing path above.

Release 1.2 is a revision of the RTL, laid out again through the whole flow in the same outline. A lone ingress
queue head now lets a node of another flow read its bank first, and the ingress write queues hold 10 entries a
side instead of 14 (*Bitterroot ARE specification*, sections *Issue and the bank port schedule* and *Queue
depths*, and run record *Random-order throughput*). The random rank order now reaches 64 cycles per allreduce, and
the block has fewer cells. Its abstract is the same file as release 1.1's and 1.0's, so the outline, pins,
keep-outs and supply pins are unchanged, and so are the power grid and the block's constraints. The netlists,
parasitics, timing models and stand-alone constraints are new, and so is the scan chain order. You must therefore
take every view from release 1.2. A view of release 1.1 or 1.0 must not be mixed with release 1.2's, because the
netlist and the timing models changed.

The figures are release 1.2's and come from its clean sign-off, ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 8c30eb7 (run record *Release 1.2 sign-off*), unless they say otherwise. *Sign-off* means the
sign-off command's whole run in that build (version 1.6d). *Layout tool* means the layout tool's own timing of the
same database (``make timing``, the hand-off views of that build, their checks and the Vt-mix report). Figures of
release 1.1 come from its clean sign-off at commit 282b5d6 (run record *Release 1.1: cell area and hand-off check
at every corner*, section *Sign-off*), and figures of release 1.0 from its clean sign-off at commit 58b09b1 (run
record *Release sign-off*). Both are marked as such. Figures from an earlier layout name their run record.

Views
-----

``make handoff`` writes the views of the routed block into ``build/handoff``.

==========================================  ===================================================================
File                                        Contents
==========================================  ===================================================================
``are.gds``                                 layout merged with the cells' layouts, fill and decap included. The
                                            eight ``fakeram_256x128`` macros are empty cells of that name, because
                                            the kit has only an abstract of the SRAM.
``are.lef``                                 abstract: outline, signal pins on the die edges (M4 west, M5 north
                                            and south), supply pins on M8 and M9, and obstructions
``are.v``                                   final netlist without tap, fill and decap cells, for timing and
                                            simulation
``are_lvs.v``                               final netlist with every cell, fill and decap included, and the
                                            supply connections, for LVS
``are_ss.spef``, ``are_tt.spef``,           parasitics of the routed block at SS, TT and FF
``are_ff.spef``
``are_ss.lib``, ``are_tt.lib``,             timing models of the functional mode at SS (0.63 V, 100 C), TT
``are_ff.lib``                              (0.70 V, 25 C) and FF (0.77 V, 0 C)
``are_ss_shift.lib``, ``are_ff_shift.lib``  timing models of the scan shift mode at SS and FF, with the
                                            ``scan_en`` arcs into both clocks
``are_func.sdc``, ``are_shift.sdc``         stand-alone constraints of the functional and the shift mode at SS,
                                            which read no other file
``are_func_tt.sdc``, ``are_shift_tt.sdc``,  the same at TT and FF. The port budgets count from the register
``are_func_ff.sdc``, ``are_shift_ff.sdc``   nearest the mean clock arrival, which differs by corner, so each
                                            corner's timing takes the constraints of that corner
``are_vt_mix.rpt``                          Vt mix by cell count and area, leakage at TT and SS before and after
                                            the Vt recovery, and the worst slack of each mode and corner
==========================================  ===================================================================

The models are written without the ports' driving cell, which would otherwise be counted into every arc, and they
contain the block's clock tree. The scan chain order is in ``scan_chains_cts.tsv`` of the layout's build folder,
as the clock stage reorders it.

``make handoff-check`` checks the views on their own. It compares the abstract's pins with the pin shapes of the
GDS, and it times a wrapper of the block made from the abstract and a timing model against the block's own timing
with its parasitics, port group by port group, in setup and in hold. Both modes are compared at SS and FF, and the
functional mode also at TT, each in a session that reads only that corner's Liberty files, parasitics and
stand-alone constraints. Each port's budget in the wrapper carries the common clock path that the block credits to
that port's own worst path.
On release 1.2 every signal pin matched in layer and shape (669 of 669), and the 293 supply pin shapes on M8 and M9
matched, as on release 1.1. The check holds the wrapper's worst setup and hold slack of every port group to within 5
ps of the block's own. The table gives the largest difference of each mode and corner (layout tool). The column
*Model alone* gives it with the block timed under the stand-alone constraints as well, so that only the model
differs.

=====  ======  =========================================  ====================  ======
Mode   Corner  Wrapper against the block                  Model alone           Result
=====  ======  =========================================  ====================  ======
func   SS      1.64 ps (setup of the AHB outputs)         1.64 ps               pass
shift  SS      1.65 ps (setup of the AHB outputs)         1.65 ps               pass
func   TT      1.60 ps (setup of the AHB outputs)         1.60 ps               pass
func   FF      1.11 ps (setup of the fabric scan output)  1.11 ps               pass
=====  ======  =========================================  ====================  ======

The stand-alone constraints of each corner count the budgets from the register that the block's own constraints
choose at that corner, so at every corner the block gives the same slack under both. Timed with the SS
constraints, the block's egress outputs read 7.4 ps less setup slack at TT than under their own (the first release
1.1 run, not repeated for release 1.2). The reset input is shown but not compared, because the model keeps it as
a setup check against ``clk`` with the clock tree in it, while the block bounds it without clock latency.

Derates
~~~~~~~

The models' setup and hold arcs carry the block's 5% derates, but their clock-to-output arcs and clock-tree arcs
carry none. On release 1.0's views, in the wrapper at SS, the late arc of ``out_beat[1]`` gave 879.9 ps and the
early one 834.9 ps, which is the block's own delay without derates (879.3 and 835.1 ps), against 923.3 and 793.4 ps
with them (the measurement in *Tools*, section *Notes*). It was not repeated on release 1.1 or 1.2, whose models the
same version of the layout tool wrote. You must therefore apply the 5% cell-delay derate (0.95 early, 1.05 late) to
each block instance, as a design-wide ``set_timing_derate`` does, and ``handoff-check`` keeps the design-wide derates
in its wrapper for this reason. Do not add a ``-cell_check`` derate, because the setup and hold arcs carry the
derates already and would be derated twice.

Outline and placement
---------------------

The outline was fixed at RTL freeze from the frozen netlist at 54% starting utilization, by the rule derived in
*Bitterroot ARE specification*, section *Outline and utilization*.

=====================================  ==========================================================
Figure                                 Value
=====================================  ==========================================================
die                                    474.768 x 92.88 um (44,096 um2), origin at its south-west
                                       corner
core                                   470.448 x 88.56 um, from (2.16, 2.16) to (472.608, 90.72)
margin from core to die edge           2.16 um on every side
SRAMs                                  eight, 16.72 x 84 um, standing upright from y = 4.416 um
utilization of the core                54.1% with cells, taps and SRAMs (release 1.1: 56.4%) (sign-off)
placed standard cells                  69,998 (release 1.1: 72,789), without taps, fill, decap
                                       and SRAMs (sign-off)
hold buffers among them                627 (release 1.1: 724), from ``make cell-count``
standard cell area                     11,160 um2 (release 1.1: 12,098 um2) (sign-off)
=====================================  ==========================================================

From west to east the core holds the control strip (2.16 to 22.194 um), banks 0 and 1, the center (123.714 to
371.088 um), and banks 3 and 2. The east macro of bank 2 ends 2.18 um from the east edge of the die.

Pins
~~~~

Every signal pin is 0.024 um wide and 0.24 um deep, sits on a routing track and touches the die edge. The pin
placement takes the ports of each edge in a fixed order by interface and spreads them evenly over the span in the
table, so the order below holds for every build of the block.

=====  =====  =====  ==================  =========================================================================
Edge   Pins   Layer  Span                Order
=====  =====  =====  ==================  =========================================================================
north  268    M5     x = 148.8 to        from west to east: ``in_valid``, ``in_flow[0]`` to ``[3]``,
                     346.0 um            ``in_rank[0]`` to ``[2]``, ``in_beat[0]`` to ``[2]``, ``in_data[0]`` to
                                         ``[255]``, ``in_ready``. About 0.74 um apart.
south  273    M5     x = 148.8 to        from west to east: ``out_valid``, ``out_ready``, ``out_flow[0]`` to
                     346.0 um            ``[3]``, ``out_beat[0]`` to ``[2]``, ``out_mask[0]`` to ``[7]``,
                                         ``out_data[0]`` to ``[255]``. About 0.72 um apart.
west   128    M4     y = 2.36 to         from north to south: ``hsel``, ``haddr[0]`` to ``[7]``, ``htrans``,
                     90.54 um            ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata[0]`` to ``[31]``,
                                         ``hready``, ``hreadyout``, ``hrdata[0]`` to ``[31]``, ``hresp``,
                                         ``hclk``, ``hresetn``, ``clk``, ``rst_n``, ``scan_en``, then
                                         ``scan_in[k]`` and ``scan_out[k]`` in pairs for k = 0 to 16. About
                                         0.69 um apart.
east   0
=====  =====  =====  ==================  =========================================================================

Every bus runs from bit 0 in the direction given. On the north and south edges the first pin (``in_valid``,
``out_valid``) is centered at x = 148.81 um and the last (``in_ready``, ``out_data[255]``) at x = 346.00 um. On
the west edge ``hsel`` is the northernmost pin (y = 90.54 um) and ``scan_out[16]`` the southernmost (y = 2.36 um).
``clk`` is at y = 27.32 um and ``hclk`` at y = 28.73 um. The exact positions are in ``are.lef``.

Keep-outs
~~~~~~~~~

``are.lef`` obstructs M1 to M9 and the Vt layers over the whole die, so you must not place cells or route signals
of the switch over the block on any layer. Signals route inside the block on M2 to M7, and M8 and M9 carry the
block's grid. The abstract has no halo of its own. The block's rows end 2.16 um inside the die edge, so a cell of
the switch placed against the edge stands at least 2.16 um from the block's cells.

Two copies side by side
~~~~~~~~~~~~~~~~~~~~~~~

Signals enter and leave on the north, south and west edges. The east edge carries only the ends of the M8 straps,
so it is the only edge at which a second copy can abut without covering pins. Such a copy must be mirrored about
its vertical axis (MY), so that its own east edge faces the first copy's. Its pins then run in the reverse order
along the north and south edges, and its west pins face away from the pair. Its M8 straps meet those of the first
copy at the common edge, VDD to VDD and VSS to VSS, because both copies have their M8 straps at the same heights.
Its M9 straps lie at x = 474.768 um minus the positions in the next section. No abutted pair was built or checked
by DRC, so you must check the joint in the switch's own run.

Power
-----

The block has one supply, VDD at 0.63 to 0.77 V over the corners, and its ground, VSS. Its grid has M1 and M2
rails, M5 straps every 5.4 um, and a mesh of M8 and M9 straps, each 1.6 um wide, with a VDD and a VSS strap every
10.8 um. The M9 straps are the block's supply pins.

=======  =====  ============  ======================================  ==========================================
Net      Layer  Direction     Centers                                 Extent
=======  =====  ============  ======================================  ==========================================
VDD      M9     north-south   x = 9.36 + 10.8 k um, k = 0 to 42       full height of the die, 43 straps
VSS      M9     north-south   x = 6.16 + 10.8 k um, k = 0 to 43       full height of the die, 44 straps
VDD      M8     east-west     y = 9.36 + 10.8 k um, k = 0 to 7        full width of the die, pins at both ends
VSS      M8     east-west     y = 6.16 + 10.8 k um, k = 0 to 7        full width of the die, pins at both ends
=======  =====  ============  ======================================  ==========================================

The die is 43.96 pitches wide, so the M9 pattern does not continue from one copy into the next. If the switch's
grid runs M9 straps across the block's row, you must place each copy so that its straps fall on the switch's
tracks, or join the block at its strap ends only.

You must connect the switch's grid at both ends of every M9 strap, on the north and the south edge. These are the
feed points of the power check (``make power-sources`` writes them from the grid settings), at y = 1.00 and 91.88
um on every strap above. Every drop figure below assumes exactly these feed points.

Static IR drop
~~~~~~~~~~~~~~

The limit is the requirements' 3% per rail of 0.7 V at TT, and it is the block's own share. The drop in the
switch's grid up to the M9 strap ends adds to it, so you must budget your own drop on top of the block's.

The figures below are the sign-off command's own IR check of release 1.2 (the activity of the ``workload`` run on
the routed netlist), read from its report, beside the same check of release 1.1.

===============================  ================  ================  =======================================
Feed points                      VDD               VSS               Run
===============================  ================  ================  =======================================
both ends of every M9 strap      2.64% (18.5 mV)   2.55% (17.9 mV)   sign-off, release 1.2
both ends of every M9 strap      2.65% (18.5 mV)   2.56% (17.9 mV)   sign-off, release 1.1
south ends only                  7.77%             7.30%             *Power grid for the 3% drop* (earlier
                                                                     layout, project's own check)
===============================  ================  ================  =======================================

The worst point on both rails is the SRAM ``u_bank2.g_macro[0]`` at (431.3, 46.3) um, as in release 1.1 and 1.0. The
drop is static and at TT only, and current density was not judged.

Power at TT
~~~~~~~~~~~

The figures below are the sign-off command's power check of release 1.2, read from its report and its table of
instance power, beside the same figures of release 1.1. The workload is the testbench's sustained run, one
8-rank, 8-beat allreduce every 64 cycles, over its whole 10.9 us. The activity comes from a simulation without
cell delays, so glitch power is left out.

Each SRAM's power has two parts. The first is what the kit's SRAM model gives at the workload's activity, from
Liberty figures that are placeholders. The second is the specification's 5 mW for an SRAM at one access per
cycle, which the command adds to each of the eight instances on top of the model's figure. Every SRAM figure is
therefore an estimate.

==============  ====================================================  ============  ============
Part            Figure                                                Release 1.2   Release 1.1
==============  ====================================================  ============  ============
SRAM model      internal power of the eight SRAMs                     22.95 mW      22.95 mW
SRAM model      switching power of the nets that the SRAMs drive      0.37 mW       0.38 mW
SRAM model      leakage, placeholder figure at TT                     1.03 mW       1.03 mW
SRAM model      sum, about 3.0 mW an SRAM                             24.36 mW      24.36 mW
added           the specification's 5 mW on each of the eight SRAMs   40.00 mW      40.00 mW
logic           clock network                                         6.44 mW       6.59 mW
logic           sequential cells                                      15.66 mW      16.22 mW
logic           combinational cells                                   11.71 mW      11.97 mW
logic           sum, leakage of 0.02 mW included                      33.81 mW      34.79 mW
total           the command's figure                                  98.16 mW      99.15 mW
==============  ====================================================  ============  ============

The SRAM rows are sums over the eight SRAM instances of the table of instance power, and the logic rows are the
command's clock, sequential and combinational groups. Each sum is taken before rounding, so the rounded rows can
differ from it by 0.01 mW. The command's SRAM group (64.36 mW) is the model's figure and the added one together,
so the model's sum is that group less the added 40 mW (64.358 - 40.000 = 24.358 mW). The logic is the total less
that group (98.164 - 64.358 = 33.806 mW). For release 1.1 the same steps give 64.362 - 40.000 = 24.362 mW and
99.148 - 64.362 = 34.786 mW. The command's leakage figure (1.05 mW) is the SRAMs' 1.03 mW and the logic's 0.02 mW.

The project's own check of an earlier layout read 61.72 mW over the workload's sustained window (run record
*Power grid for the 3% drop*). That total holds the SRAM model (24.00 mW) and the logic (37.72 mW) only, because
that check used the specification's 5 mW in its drop analysis and left it out of its power total. The 36.4 mW
between that total and release 1.2's is therefore, to within rounding, the 40.0 mW that the sign-off command adds,
less 3.9 mW of logic power (an earlier layout of earlier RTL, and the sustained window rather than the whole run),
plus 0.4 mW more from the SRAM model.

Take the 98.16 mW for your share of the 3% IR-drop budget. The block's drop of 2.64% was computed at exactly this
power, with about 8.0 mW at each SRAM, so your own drop analysis must draw the same current at the strap ends for
the two drops to add up correctly. Note that this figure counts each SRAM twice, once as the model's placeholder
and once as the specification's figure, so it is an upper bound and not an expected power.

Take the logic and the specification's 5 mW for each SRAM, 73.81 mW an engine or 590 mW for eight (release 1.1:
74.79 mW and 598 mW), for the active part of the power envelope. The 5 mW is an SRAM's whole power at one access
per cycle, which is the most that a single-port SRAM can make, and the model's 24.36 mW is a placeholder for that
same power, so it must not be added again. For the hot-idle part of the envelope, take the leakage at SS after the
Vt recovery from the next section, 1.24 mW an engine or 9.9 mW for eight (release 1.1: 1.26 mW and 10.1 mW). A
block that idles with its clocks running also draws clock-tree power, which no run measured on its own.

Leakage
~~~~~~~

The figures below come from the leakage run of the Vt-mix check (``tests/vt_mix.py``, which ``make vt-mix`` and
``make handoff`` call) in release 1.2's hand-off, on ``are.v`` after the Vt recovery and the hand-off's netlist
before it, with the kit's TT (0.70 V, 25 C) and SS (0.63 V, 100 C) Liberty files. They are the leakage table of
``are_vt_mix.rpt``. The release 1.1 and 1.0 rows are the same check on those releases' netlists. The SRAM's Liberty
is a typical-only view with placeholder figures, and the same file is read at both corners. The SRAM columns are
therefore estimates, and they do not follow the temperature.

=====================================  =========  =========  =========  =========  =========  =========
Netlist                                TT cells   TT SRAMs   TT total   SS cells   SS SRAMs   SS total
=====================================  =========  =========  =========  =========  =========  =========
release 1.2, before the Vt recovery    0.0220 mW  1.0312 mW  1.0532 mW  0.2545 mW  1.0312 mW  1.2857 mW
release 1.2, after the Vt recovery     0.0174 mW  1.0312 mW  1.0486 mW  0.2104 mW  1.0312 mW  1.2416 mW
release 1.1, after the Vt recovery     0.0190 mW  1.0312 mW  1.0502 mW  0.2305 mW  1.0312 mW  1.2617 mW
release 1.0, after the Vt recovery     0.0182 mW  1.0312 mW  1.0494 mW  0.2256 mW  1.0312 mW  1.2568 mW
=====================================  =========  =========  =========  =========  =========  =========

No stage of the flow places an SLVT cell. Synthesis and every timing repair use RVT and LVT only, because the
block closes timing without SLVT, and an SLVT cell leaks far more than its LVT twin (an ``INVx1`` about 10 times as
much at TT and 6 times as much at SS, by the kit's Liberty files). The specification's limit of 32% SLVT is
therefore met by construction, and the recovery only swaps LVT cells back to RVT.

After the Vt recovery the netlist holds 59,845 RVT cells (85.50%), 10,153 LVT cells (14.50%) and no SLVT cell,
within the specification's limits (hand-off Vt-mix report). The recovery cut the cells' leakage by 21% at TT and by
17% at SS. The cells leak about 12 times as much at SS as at TT, despite the slow process and the lower supply,
because of the temperature. Release 1.2's cells leak 8% less at TT and 9% less at SS than release 1.1's. It places
2,791 fewer cells and holds 985 fewer LVT cells (10,153 against 11,138), which probably accounts for this, but that
was not checked. The sign-off power check gives the logic 0.0200 mW of leakage at TT rather than 0.0174 mW. The
likely reason, also not checked, is that it weighs the cells' state-dependent leakage by the workload's activity,
while the leakage run takes the timer's default input states. The kit has no corner that is both fast and hot, so
leakage at a fast process and high temperature was not measured.

What is not signed off
----------------------

The sign-off command signs the block off: its whole run in the clean sign-off of release 1.2 ended SIGNOFF PASS
with 27 checks passed and none failed. The command took seven checks as not applicable: lock, frozen, antenna,
rebuilt, levels, faults and record, whose figures this run wrote. Setup, hold, clocks, electrical rules,
placement, routing, DRC, LVS, equivalence, crossings, gate simulation, bench, coverage, mutants, power and IR drop
passed. The worst slacks were these, beside release 1.1's:

=====  ======  ===========  ===========  =========  =========
Mode   Corner  Setup        Setup,       Hold       Hold,
                            release 1.1             release 1.1
=====  ======  ===========  ===========  =========  =========
func   SS      +37.5 ps     +38.5 ps     +31.4 ps   +34.0 ps
func   TT      +190.6 ps    +189.1 ps    +16.3 ps   +18.0 ps
func   FF      +278.0 ps    +273.6 ps    +10.8 ps   +11.8 ps
shift  SS      +125.9 ps    +148.6 ps    +31.4 ps   +34.0 ps
shift  TT      +395.5 ps    +412.7 ps    +16.3 ps   +18.0 ps
shift  FF      +545.7 ps    +558.3 ps    +10.8 ps   +11.8 ps
=====  ======  ===========  ===========  =========  =========

The shift-mode setup slack at SS is 22.7 ps below release 1.1's. Its worst path is the crossing from the fabric's
access register to the core's read data register, which both modes bound to one core period, and not a path of
the shift clock (run record *Random-order throughput*, section *Layout runs*).

The project's own checks of the same run passed: the four-state and scan shift simulations, the Vt mix, the clock
report, the floorplan check, ``make handoff-check``, ``make cell-count`` and ``make issue-path``. The last times
the choice of the next node among the 16 flows, from the registered candidate flags to the issue register, and
found 97.9 ps of slack at SS.

Every project target is met. The testbench's ``workload_random`` run, with two messages open and the ranks in
random order, measures 64.00 cycles per allreduce in steady state, against 64.80 at release 1.1. A lone queue head
now lets a node of another flow read its bank first, so more partial sums are forwarded in that order
(*Bitterroot ARE specification*, section *Throughput*). The sustained order, in which the crossbar serves the ports
in turn, measures 64.00 as before. The sign-off holds both to 64.

The new schedule and the smaller queues cost throughput in one order that the sustained workload does not contain,
in which 16 flows offer their next beat in turn. If your fabric can send that order, allow for it. Beat-major, the
cycle model settles at 68.50 cycles per allreduce in that order (68.44 over 128 allreduces), against 65.28 under
release 1.1's schedule. That order needs 15 entries a side to reach 64.00 in the model. At
release 1.1's 14 entries it takes 67.50, so the cut to 10 entries costs one of its 4.5 cycles above 64, and the
rest comes from the order itself (*Bitterroot ARE specification*, sections *Throughput* and *Queue depths*).

You should also know these limits of what was checked:

* The DRC deck ran on 96 of the die's 480 windows. It found no violation there, and 39,479 markers in 13 rules
  that stock blocks break too, which are not judged.
* The kit has no LVS deck. The LVS check traced the GDS's metal and vias to the cells' pins and extracted no
  device, and the SRAMs were taken as their LEF pins.
* The rtl check compares the netlist with ``scan_en`` at 0, and 9 of its 48,717 compare points rest on 20,000
  random cycles rather than a proof.
* All SRAM timing and power rests on the SRAM's typical-only view and placeholder power figures, and is an
  estimate.
* The sustained and the random order measure 64.00 cycles per allreduce and the latency 21 cycles in the
  sign-off's bench check.