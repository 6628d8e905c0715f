Repairs of release 1.5
======================

Three faults were found in the design that every level is built from. Two are in the RTL: a result that waited
at egress across two clearings of its flow released the flow's next round, and a beat was taken at the third
``clk`` edge after ``rst_n`` fell, while the core was in reset. The third is in the sign-off constraints, which
timed no path from ``scan_en`` in any mode. The repairs are commits bc2a8ab (stale results), e3a386c (port
pins in a core reset), 3c64689 (``scan_en`` in mode ``shift``), 85d1d64 (tests) and b934c08 (reset synchronizer
placement). Every level was laid out again from the repaired RTL, the ECO on the new base, so no ECO or metal
change became unneeded. The layouts of this record are the working build of commit b934c08, which the clean
sign-off of record *Release 1.5 clean sign-off* rebuilt.

Release after two clearings
---------------------------

The node carried one epoch bit, which the tracker toggled when a flow's clearing ended, and a release counted
only when the bit matched the flow's. A result can wait at egress for any number of clearings while
``out_ready`` is low, and after an even number the bits matched again. The new tests of the ``disable`` run,
on the RTL before the repair (commit afbaade), failed in every trial with two clearings and in both variants of
back-to-back enable writes, for 2, 4 and 8 ranks, and passed with one or three clearings::

    BENCH FAIL: 12959.3 ns, edge 13772: disable: G=2, result held while flow 2 is cleared twice: OCCUPANCY holds 127 contributions after the old result left, expected 1
    BENCH FAIL: 13265.3 ns, edge 14097: disable: G=2, result held while flow 2 is cleared twice, new round: 1 results still due after 300 cycles

At 4 and 8 ranks OCCUPANCY read 125 and 121. A wider epoch would only move the limit, so the repair marks
results instead. The tracker gives a pulse one edge after a flow's clearing ends, and the egress marks every
result of that flow in its FIFO, in its ``out_*`` register, or moving or leaving at that edge as stale. A stale
result releases nothing. The tracker also ignores the flow's releases at that edge, which covers a result that
left at the edge at which clearing ended. With the repair every trial passes. A sweep of the held result's
transfer over 40 edges around the end of clearing (clearing ended two edges after the enable fell in these
trials) was run on two copies of the repaired RTL with one half of the mark taken out:

=================================================  ==========================================================
Copy of the RTL                                    Sweep
=================================================  ==========================================================
repaired                                           every offset passes, from the register and from the FIFO
egress mark of the leaving result removed          fails at the one offset at which the result leaves one
                                                   edge after clearing ends (OCCUPANCY 127 at 2 ranks)
tracker's ignore at the edge after clearing        fails at the one offset at which the result leaves at the
removed                                            edge at which clearing ends
=================================================  ==========================================================

A beat taken in core reset
--------------------------

``in_ready`` was a register reset by the synchronized reset, so it fell one edge after the reset rose. It was
still sampled 1 at the third edge after ``rst_n`` fell, the edge at which the ingress register took the reset,
and the beat taken there was lost. ``out_valid`` behaved alike. On the RTL before the repair the new reset
monitor failed on every core reset of the ``resets``, ``ahb`` and ``random`` runs::

    BENCH FAIL: 6064.3 ns, edge 6445: core reset: in_ready 1 and out_valid 1 sampled at edge 3 after rst_n fell, expected 0 from edge 3
    BENCH FAIL: 6069.4 ns, edge 6450: resets: a beat was taken at edge 3 after rst_n fell

The first draft of the repair reset both pin registers from the synchronizer's first stage as well. The
sign-off's crossing check refused it on the routed base::

    FAIL  crossings    6 of 8 items passed, 119 s
            fail reset/rst_n: rst_n to u_reset_sync.first_stage: stage 1 of 2 (u_reset_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds u_egress.out_valid, u_ingress.in_ready, u_ingress.ready_held and 1 more

A chain declared with one stage is not allowed (``stages is 2 or more``). A late first stage could also reach
the second stage but not the farther pin register, which would then fall one edge late. In the repair each pin
is its register gated by the synchronized reset, which the second stage drives, so the pin falls as the reset
rises in every case. Crossings then passed (8 of 8), and the monitor passes on every reset.

The gated ``in_ready`` has two launching registers. In the first layout they sat on different clock leaves, and
the base's hand-off check failed at TT, where the block's worst ``in_ready`` hold path came from the
synchronizer and the model's arc, which carries no common-path credit, from the pin register::

    check_timing:   ingress      out  min       149.40    149.40    140.96    8.44    FAIL
    check: group ingress out min slack 149.404 crpr -20.755 from u_reset_sync.u_sync.q$_DFF_P_/QN to in_ready

The placement stage now moves both synchronizer stages beside the ``in_ready`` register before legalizing, and
they share its clock leaf. The base's check then passed at every corner, ``ingress out min`` at TT within
0.35 ps (151.78 ps against 151.43 ps) and every group within 1.80 ps, and so did the 1.1875 GHz grade's and the
dense outline's.

``scan_en`` in sign-off
-----------------------

Both sign-off modes held ``scan_en`` by case analysis, so no path from it was timed. The mode ``shift`` now
leaves it free. The first version gave it 3.0 ns outside the block against each clock. Timed on the routed base
of the RTL before the repair with both budgets applying to both clocks' registers, hold failed by 90.7 ps at SS
and 74.8 ps at FF on paths launched against ``hclk`` into ``clk`` registers, whose tree is about 450 ps longer.
Two false paths then held each budget to its own clock's registers, but the sign-off's early run in CI
rehearsal refused them::

    FAIL  exceptions   2 of 3 items passed, 198 s
            fail paths: 2 of 13 exceptions match no path in any mode: set_false_path at constraints/are_shift.sdc:47, set_false_path at constraints/are_shift.sdc:48
    FAIL  constrained  18 of 19 items passed, 198 s
            fail crossings/shift: clk to hclk: no bound on the paths to u_ahb.hrdata[0]$_SDFFE_PP0P_/SE, u_ahb.hrdata[10]$_SDFFE_PP0P_/SE and 77 more; hclk to clk: no bound on the paths to u_adder.g_history[0].u_history_gate.u_icg/SE, u_adder.g_history[0].value[0]$_DFF_P_/SE and 15713 more

The budget is now given against ``clk`` alone, among the core inputs, and with both clocks in phase it times
the paths into the ``hclk`` registers too, with no exception. On the repaired base (layout tool, a session of
one corner):

=======  =================  =================  ==============  ==============
Corner   Setup into clk     Setup into hclk    Hold into clk   Hold into hclk
=======  =================  =================  ==============  ==============
SS       +5,515.4 ps        +5,470.6 ps        +271.0 ps       +900.0 ps
FF       +6,127.8 ps        +6,063.0 ps        +131.3 ps       +483.3 ps
=======  =================  =================  ==============  ==============

The reset crossing is now listed for mode ``shift`` too, where ``rst_n`` reaches the synchronizer. The hand-off
gains the shift mode's model at FF, and ``scan_en`` is a port group of its own in the hand-off check.

Layouts
-------

The layout tool's routed timing (``make timing``) of each level, before the repairs (commit afbaade rebuilt in
this session for the base) and after (commit b934c08):

==================  ====================  ====================  ====================
Level               Setup, func at SS     Hold, func at FF      Setup, shift at SS
==================  ====================  ====================  ====================
base, before        +30.9 ps              +10.1 ps              +127.1 ps
base                +30.2 ps              +10.1 ps              +230.6 ps
dense outline       +30.2 ps              +10.1 ps              +210.2 ps
1.1875 GHz grade    +21.6 ps              +8.9 ps               +73.3 ps
==================  ====================  ====================  ====================

On the first layout of the repaired RTL, the ECO's stage reported +23.0 ps of functional setup after rerouting
its 23 nets, against +30.0 ps before it. On the final base it reported +30.2 ps before and after, and the shift
mode's crossing into the read data register went from +230.6 ps to +201.4 ps. Sign-off figures of every level
are in record *Release 1.5 clean sign-off*.

Not checked
-----------

The review of the changed text found that a clearing flow's lone queue head can wait behind other flows' nodes
for more than the interface's 32 cycles (review row RP-4). That fault predates this release, is not repaired,
and no run exercises it. The wait states of register transfers are those of the testbench, without wire delays
(RP-10).
