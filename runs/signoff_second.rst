Second whole sign-off
=====================

``make signoff SIGNOFF_FLAGS=--record`` at commit cef2cfe read the routed layout of the frozen RTL with the
Vt recovery's 35 ps cell margin (run record *Vt recovery with a cell margin*). The sign-off command (version
1.6d) took 39 minutes and the own checks 15 more. The verdict was SIGNOFF OPEN: 25 checks passed, and only
gatesim, power and ir failed, each under its ``tool:`` row in ``signoff/pending``. The record check wrote
``runs/signoff.csv`` (14 figures) and compared nothing, as on any first recording.

Lines of the report::

    PASS  bench        15 of 15 items passed, 447 s
    PASS  equiv        6 of 6 items passed, 451 s
    PASS  slack        36 of 36 items passed, 510 s
    PASS  coverage     3 of 3 items passed, 720 s
    OPEN  power        0 of 1 items passed, 724 s
    OPEN  ir           0 of 1 items passed, 724 s
    PASS  rtl          7 of 7 items passed, 862 s
    PASS  routing      5 of 5 items passed, 944 s
    OPEN  gatesim      12 of 22 items passed, 1062 s
    PASS  drc          3 of 3 items passed, 1525 s
    PASS  mutants      2 of 2 items passed, 1634 s
    PASS  clocks       16 of 16 items passed, 2339 s
    PASS  sdc          21 of 21 items passed, 2340 s
    SIGNOFF OPEN are (not signed off): 25 passed; open: gatesim, power, ir

================================ ======================== ========================
Figure                           First sign-off           This run
================================ ======================== ========================
setup slack, func, SS            +22.9 ps                 +23.3 ps
hold slack, func, FF             +9.6 ps                  +9.6 ps
setup slack, shift, SS           +156.5 ps                +109.6 ps
clock skew                       28.1 ps                  28.1 ps
clock latency, SS                494 ps                   494 ps
placed cells                     82,986                   82,986
utilization (cells, taps, SRAM)  58.3%                    58.3%
router and DRC violations        0, 0                     0, 0
lines and branches covered       99.6%, 99.3%             99.6%, 99.3%
mutants caught                   29 of 30, 20 of 20       29 of 30, 20 of 20
================================ ======================== ========================

Own checks
----------

=========================================== ===================================================
Check                                       Result
=========================================== ===================================================
equivalence checker, routed netlist         proved (176 clock-gate copies folded first)
scan shift, 17 chains, 17,892 flops         PASS
four-state reset, RTL and routed netlist    PASS
bench on the routed netlist (15 runs)       PASS
Vt mix by cell count                        RVT 89.53%, LVT 10.47%, SLVT 0%
leakage at TT, cells                        0.0244 mW before the Vt recovery, 0.0180 mW after
leakage at TT, SRAMs' typical views         1.03 mW (placeholder figures of the SRAM model)
clk insertion delay, routed                 266 to 384 ps
floorplan and scan target check             PASS
power at TT, workload window                61.6 mW (``make power-ir``)
static IR drop, 3% per rail                 VDD 5.26%, VSS 3.89%: missed
=========================================== ===================================================

``make power-ir`` was not yet part of ``make signoff`` in this run. It was run on the same layout and its
parasitics right after. Its figures are in the run record *Power grid for the 3% drop*, which also covers the
grid changes that followed.
