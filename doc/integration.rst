Bitterroot ARE integration notes
================================

The ARE is delivered as one flat hard macro for the ASAP7 kit, placed between the crossbar on its north side
and the port-buffer row on its south side. The switch carries eight instances, one for each group of eight
endpoint ports. The ports and registers are specified in *Bitterroot ARE interface*, and the pipeline,
floorplan and clocking in *Bitterroot ARE specification*.

Views
-----

``make handoff`` writes the views of the routed block into ``build/handoff``.

=====================================  ====================================================================
File                                   Contents
=====================================  ====================================================================
``are.gds``                            layout, with the eight ``fakeram_256x128`` macros as empty cells of
                                       that name, because the kit has only an abstract of the SRAM
``are.lef``                            abstract: outline, pins and obstructions
``are_ss.lib``, ``are_tt.lib``,        timing models at SS (0.63 V, 100 C), TT and FF, written from the
``are_ff.lib``                         functional constraints without the ports' driving cell
``are.v``                              final netlist
``are_ss.spef``, ``are_tt.spef``,      parasitics of the routed block at each corner
``are_ff.spef``
``are_func.sdc``, ``are_shift.sdc``    constraints of the functional and the scan shift mode, which both
                                       read ``are_common.sdc``
=====================================  ====================================================================

The Vt-mix report is the output of ``make vt-mix`` on the same routed netlist. It gives the share of SLVT,
LVT and RVT cells and the leakage at TT before and after the Vt recovery. The scan chain order is written by
the layout into ``build/flow/scan_chains.tsv``.

Outline and pins
----------------

The core is 328 rows (88.56 um) tall and its width follows from the frozen netlist at 54% utilization. The
die adds 2.16 um on each side. In the run record *First floorplan* the die is 425.3 x 92.88 um. The outline in
``are.lef`` is the one to place, because it comes from the netlist that you receive.

===========  =====  =====  ====================================================================
Edge         Pins   Layer  Ports
===========  =====  =====  ====================================================================
north        268    M5     ``in_*``, over the middle of the block
south        273    M5     ``out_*``, over the middle of the block
west         128    M4     AHB-Lite, ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_*``
east         0
===========  =====  =====  ====================================================================

Signals route inside the block on M1 to M7. M8 and M9 carry the block's power mesh, so you must not route
signals of the switch over the block on them.

Power
-----

The supply pins are the block's M9 straps, VDD and VSS, 1.6 um wide, which run from the south edge to the
north edge of the die. A VDD and a VSS strap repeat every 10.8 um along the block, 3.2 um apart. Their
positions are in ``are.lef``. Connect the switch's grid to every strap, either by running the switch's M9
straps through the block on the same positions or by joining the strap ends at the north and south edges.

The IR-drop limit of the requirements, 3% per rail, is the block's own share, computed with 5 mW for each SRAM
at one access a cycle. The drop in the switch's grid up to the M9 pins adds to it, so the switch must budget
its own drop on top of the block's.

Clocks and resets
-----------------

=============  =======================  ===========================================================
Port           Functional mode          Notes
=============  =======================  ===========================================================
``clk``        941 ps (1.0625 GHz)      core clock. 28 ps setup and 8 ps hold uncertainty
``hclk``       4.0 ns (250 MHz)         fabric clock, asynchronous to ``clk``. 120 ps setup and
                                        8 ps hold uncertainty
``rst_n``      at least 8 ``clk``       active low, asynchronous, synchronized inside the block
               cycles low
``hresetn``    at least 4 ``hclk``      active low, must be deasserted synchronously to ``hclk``,
               cycles low               timed as an AHB-Lite input
=============  =======================  ===========================================================

In the scan shift mode both clocks run at 10 ns (100 MHz). The ``clk`` tree inside the block has a latency of
about 500 ps and ``hclk`` of about 113 ps in the run record *Clock tree with a trunk to the center*. What each
reset does to traffic and to a register transfer in flight is given in *Bitterroot ARE interface*.

Port budgets
------------

The budgets below are the delays outside the block, as ``are_func.sdc`` sets them. Each counts from the mean
arrival of its clock at the block's registers, not from the clock pin, and the Liberty views include the
block's own clock insertion delay. ``are_common.sdc`` finds that arrival with the procedures of the sign-off
installation's ``sdc.tcl``, which it reads. The minimum delay outside is 0 for every port, so hold is checked against
a path with no delay outside.

=================================================================  =======  =========  ==========
Ports                                                              Clock    Direction  Budget
=================================================================  =======  =========  ==========
``in_valid``, ``in_data``, ``in_flow``, ``in_rank``, ``in_beat``   clk      in         425 ps
``in_ready``                                                       clk      out        425 ps
``out_ready``                                                      clk      in         375 ps
``out_valid``, ``out_data``, ``out_flow``, ``out_beat``,           clk      out        375 ps
``out_mask``
``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,          hclk     in         2.0 ns
``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``
``hreadyout``, ``hrdata``, ``hresp``                               hclk     out        2.0 ns
``scan_en``, ``scan_in[15:0]``                                     clk      in         300 ps
``scan_out[15:0]``                                                 clk      out        300 ps
``scan_in[16]``                                                    hclk     in         300 ps
``scan_out[16]``                                                   hclk     out        300 ps
=================================================================  =======  =========  ==========

``rst_n`` has no budget against a clock. Its path inside the block is bounded to 941 ps and has no hold check.
In the shift mode, set by ``are_shift.sdc``, every port has 3.0 ns outside, 30% of the shift period, on the
clock of its own domain. The constraints drive every input with a ``BUFx4_ASAP7_75t_R`` and load every output
with 5 fF.

Scan
----

The block has 17 scan chains. Chains 0 to 15 hold the core flops on ``clk`` and chain 16 the fabric flops on
``hclk``, so no chain crosses a clock domain and there are no lockup latches. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. Every scan flop drives the next stage from its inverted output, so each
stage inverts the shifted data. You shift with ``scan_en`` at 1 and both clocks at 100 MHz. ``scan_en`` is
also the test enable of every clock gate, and in the functional mode it must be held at 0.
