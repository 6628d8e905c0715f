First placed timing
===================

The stitched placement was timed at SS with scan flops, clock gates as cells,
5% derates on cells and nets (10% on the SRAM), 28 ps of setup uncertainty and
ideal clocks (``make place``, about 15 seconds at 8 threads). Five runs led to
the present settings, all on the netlist of the same RTL.

=========================================== ========= ========== =====================================
Run                                         WNS (ps)  TNS (ps)   Worst endpoint
=========================================== ========= ========== =====================================
Timing-driven placement alone               -40       -3,142     ``u_tracker.slot_count[6]``
Bank registers kept in their channels       -261      -20,069    ``u_regs.count_disabled[15]``
Setup repair added at placement             -61       -303       ``u_regs.count_disabled[5]``
Control registers kept in the control strip -70       -19,776    SE pins, from ``scan_en``
Scan enable held to the shift pace          +37.5     0          ``u_adder...align_smaller[0]``
=========================================== ========= ========== =====================================

The saturating drop counters of the register file are ripple chains of 16 OR
gates. Placement spread their bits between the control strip, where the
register read multiplexer sits, and the ingress, which sends the drop pulses,
so the chain crossed the block on 15 to 18 fF wires::

    u_regs.count_disabled[3]/QN   159.3   v   14.9 fF
    rebuffer7638/Y                133.9   v   18.0 fF
    ...
    u_regs.count_disabled[5]/D    930.3   data arrival, -61.4 slack

Keeping the register file in the control strip, with the AHB-Lite slave and the
crossing, cured it. The run after it showed thousands of endpoints 20 to 27 ps
short, all at scan enable pins. The flow's constraints leave ``scan_en`` free so
that the shift paths get hold repair, and had timed it in the 941 ps core cycle
from a 300 ps input delay, through a tree of 13,400 loads. Scan enable switches
only between bursts of the 10 ns shift clock, and both sign-off modes hold it by
case analysis, so the flow now bounds its tree by a maximum delay of half the
shift period instead. With that, setup is met everywhere.

======================================= ============
Path                                    Slack (ps)
======================================= ============
``in_valid`` to ``u_ingress``           +372
SRAM read to the operand registers      +370
Operands to adder stage 1 (align)       +37.5
Adder stage 1 to stage 2 (add)          +60.8
Adder stage 2 to the result register    +55.5
``u_egress`` to ``out_*``               +245
Hold, before any hold repair            -6.5
======================================= ============

On the RTL as it stood an hour later (54,702 cells) the same settings gave
+44.2 ps of setup slack, with no failing endpoint.

These are ideal clocks and placement parasitics. The clock tree, hold repair at
the fast corner, routing and extraction have not been run, so the figures say
nothing yet about sign-off slack.
