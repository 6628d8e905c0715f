Layouts of the 1.1875 GHz grade
===============================

Release 1.4 lays out release 1.2's RTL again with the core clock at 842 ps, in release 1.3's outline, as the level
``are_fast``. The plan's section *The 1.1875 GHz speed grade* gives the budgets. Three layouts were made in the
working build at 8 threads, each judged first at placement and then routed, since the whole flow takes 4 to 6
minutes. Paths by class come from ``make path-classes`` (flow timing at SS with the slow corner alone, 3,000 and
later 70,000 endpoints), which reads the placed database with ideal clocks and the routed one with its tree.

Attempt 0: the 1.0625 GHz recipe at 842 ps
------------------------------------------

Synthesis and every repair in RVT and LVT only, as in the 1.0625 GHz grade (build ``build/fast_rl``, ``SYNTH_VT``
of RVT and LVT, SLVT in ``DONT_USE_CELLS``). Synthesis estimated -138.5 ps, placement's repair reached +2.2 ps
with ideal clocks, and the tree took it to -60.4 ps. The routed repair ended at -23.9 ps, and the Vt recovery
refused the result::

    eco: after, slow setup -23.947662353515625 hold 28.36243438720703
    Error: vt_recovery.tcl, 155 vt: timing fails at the slow corner after the swaps

==================  ===============  ===============  ==============================================================
Class               Placed, ps       Routed, ps       Worst routed path
==================  ===============  ===============  ==============================================================
clock gate enable   no path          -23.9            ``u_ingress.beat_flow[3]`` to a write-queue entry gate's enable
adder stages        +6.7             -14.1            lane 1 ``align_subtract`` to ``add_leading[0]``
issue               +9.6             -14.2            ``u_tracker.slot_count[52]`` to ``occupancy_slots[9]``
ports               +36.5            -4.6             ``out_ready`` to ``u_egress.fifo_count[2]``
operand select      not listed       +87.8            ``u_issue.forward_b[3]`` to ``operand_b[168]``
SRAM read           not listed       +187.3           bank 0 ``rd_out[100]`` to ``operand_a[228]``
crossings           +153.9           +171.3           ``u_cdc.access_word[5]`` to ``u_regs.access_rdata[12]``
==================  ===============  ===============  ==============================================================

The ten worst routed paths were eight write-queue gate enables (-23.9 to -15.2 ps), the tracker's occupancy
count and an adder lane. The gate enables lose the most to the tree, because their clock is taken one leaf level
above their registers while the tree is built for the registers. The misses are spread over every class that
ends near the edge at 941 ps, so the cause is the period itself on RVT and LVT cones, as the plan's budget
predicts (640 ps a stage against 736), and not one structure.

Attempt 1: SLVT in synthesis and repair
---------------------------------------

``flow/settings_fast.mk`` adds SLVT to synthesis and lets every repair use it, and the Vt recovery takes SLVT
to LVT before LVT to RVT. Synthesis estimated -80.5 ps with 8,797 SLVT cells of 63,013, placement reached
+7.0 ps, the tree +5.4 ps, global routing -16.2 ps, and the routed repair +29.5 ps. The recovery swapped 1,225
SLVT cells to LVT and 1,344 LVT cells to RVT, which left 74.4% RVT, 17.9% LVT and 7.7% SLVT of 71,953 cells, at
+29.6 ps in the flow.

This layout was built stage by stage while the flow's scripts were changed, and a rebuild of the same settings
from the floorplan gives another routing (-3.8 ps before the routed repair, against +11.4 ps), so its figures
belong to this record only. The sign-off's timing and IR checks ran on it (``--only slack`` and ``--only ir``)::

    setup/func/SS pass 0.024438 ns (at least 0), in_data[226] to u_ingress.beat_data[226]$_DFF_P_/D
    hold/func/FF pass 0.010427 ns (at least 0), hwdata[16] to u_cdc.access_wdata[16]$_DFFE_PP_/D
    drop/VDD pass 2.9564 % (at most 3), 20.7 mV at u_bank2.g_macro[0].u_sram.u_ram (431.288, 46.32)
    drop/VSS pass 2.8556 % (at most 3), 20 mV at u_bank2.g_macro[0].u_sram.u_ram (431.288, 46.32)

Setup passed in every mode and corner (func SS +24.4 ps, shift SS +127.6 ps on ``rst_n``), and so did hold
(+33.5, +18.3 and +10.4 ps at SS, TT and FF). The worst path was a port path, although the flow had read it at
+30.1 ps. The layout's stages load both corners, and ``at_mean_arrival`` then takes as the budget's reference the
register nearest the mean arrival at both corners, while sign-off loads one corner a session. With the slow
corner alone the flow read the same path at +10.5 ps.

Its hand-off check failed at SS in both modes on the ``out_ready`` group::

    check_timing:   egress       in   max        30.95     30.95     39.91    8.95    FAIL

The block's worst ``out_ready`` path ran through a full adder's arc from ``CON`` to ``SN`` on its way to
``u_egress.fifo_count[1]``, and the timing model leaves that arc out. With the arc disabled on all 422 full
adders, the block read 39.74 ps on that path, against the model's 39.91 (*Tools*, section *Notes*).

Attempt 2: the routed repair keeps 50 ps in hand
------------------------------------------------

Both findings of attempt 1 come from port paths that the flow reads too well. The grade's routed setup repair
now keeps 50 ps in hand (``ECO_SETUP_MARGIN``, 30 ps in the 1.0625 GHz grade), so that the port paths keep their
margin at sign-off. The layout was rebuilt from the floorplan, and a second rebuild from an empty build folder
gave the same figures. The routed repair reached +31.6 ps from -3.8 ps, the recovery left 81.5% RVT, 11.3% LVT and
7.2% SLVT of 71,586 cells, and the routed layout reads +31.7 ps at SS in the flow (shift +66.3 ps on ``rst_n``),
with 10.3 ps of hold at FF. Global routing ended 34 tracks over its reserve on 34 edges with none short, and
detailed routing with no violation.

==================  ===============  ===============  ==============================================================
Class               Placed, ps       Routed, ps       Worst routed path
==================  ===============  ===============  ==============================================================
adder stages        +9.2             +31.7            lane 5 ``align_smaller[0]`` to ``add_leading[2]``
clock gate enable   +195.9           +33.9            ``u_ingress.beat_flow[3]`` to a write-queue entry gate's enable
issue               +10.6            +34.0            ``u_issue.queue_count[6]`` to ``queue_count[3]``
banks               +75.1            +34.9            ``u_issue.write_index[7]`` to ``u_bank2.write_data_q[33]``
ports               +58.3            +35.3            a write-queue entry to ``scan_out[1]``
operand select      +170.2           +35.6            ``u_side_west.select_q`` to ``operand_a[205]``
other               +21.6            +42.2            the register file's ``count_results`` carry
ingress and egress  +45.8            +42.5            ``u_issue.queue_count[5]`` to ``u_ingress.in_ready``
crossings           +119.3           +97.7            ``u_cdc.access_word[1]`` to ``u_regs.access_rdata[7]``
SRAM read           +143.8           +102.8           bank 0 ``rd_out[93]`` to ``operand_a[221]``
==================  ===============  ===============  ==============================================================

The ten worst routed paths are five adder stage paths (+31.7 to +35.2 ps), a write-queue gate enable (+33.9 ps),
two paths of the queue counts (+34.0, +34.4 ps), a bank write register (+34.9 ps) and a scan output (+35.3 ps).
The ``out_ready`` paths (review row SG-1), against the 1.0625 GHz layout timed at 842 ps
(``make path-classes PATHS_GRADE=fast``):

====================================  =========================  =============
``out_ready`` to                      1.0625 GHz layout, 842 ps  The grade
====================================  =========================  =============
an egress entry gate's enable         -49.5 ps                   +64.4 ps
``u_egress.fifo_count[2]``            -58.6 ps                   +69.5 ps
====================================  =========================  =============

The grade's cone is the ``out_ready`` port buffer, two gates and four inverters in SLVT and one LVT buffer, 156 ps
from the pin to the gate's enable. The hand-off views then passed their check at SS in both modes, TT and FF,
and the grade's own checks passed: four-state runs, the scan shift through all 17 chains, the Vt mix (SLVT 7.19%,
RVT 81.53%), the clock report, the floorplan checks placed and routed, the cell count (659 hold buffers, all RVT),
the spare cells and ``make grade-floorplan-check`` (outline, 8 macros, 1,034 spares and 671 pins as in the base).

Leakage of the cells, from the Vt-mix check (mW):

==========================  ============  ============
Layout                      TT            SS
==========================  ============  ============
before the Vt recovery      0.0869        0.6286
after the Vt recovery       0.0646        0.4845
==========================  ============  ============

The sign-off's IR analysis of attempt 2 read 2.957% on VDD and 2.857% on VSS, at the same SRAM of bank 2. Run on
the placed DEF of attempt 2, it stopped with ``extraction found no routed net``, so the grid cannot be judged by
the sign-off before routing, and the grade's grid was judged on attempts 1 and 2 once routed.

Not run on attempt 2 in the working build: the whole sign-off. It runs in the clean sign-off of the release.
