Third whole sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` at commit f97fb39 rebuilt the layout of the frozen RTL with the M8 and
M9 straps every 10.8 um (run record *Power grid for the 3% drop*), wrote the hand-off views, proved the routed
netlist equal to the RTL in the equivalence checker, and ran the sign-off command (version 1.6d) and every own
check. It took 60 minutes, 43 of them in the sign-off command. The verdict was SIGNOFF OPEN: 25 checks passed,
and only gatesim, power and ir failed, each under its ``tool:`` row in ``signoff/pending``. Every own check
passed. The record check wrote ``runs/signoff.csv`` afresh for this layout.

Lines of the report::

    PASS  equiv        6 of 6 items passed, 486 s
    OPEN  power        0 of 1 items passed, 560 s
    OPEN  ir           0 of 1 items passed, 560 s
    PASS  slack        36 of 36 items passed, 600 s
    PASS  bench        15 of 15 items passed, 644 s
    PASS  coverage     3 of 3 items passed, 704 s
    PASS  routing      5 of 5 items passed, 918 s
    OPEN  gatesim      12 of 22 items passed, 1053 s
    PASS  rtl          7 of 7 items passed, 1108 s
    PASS  drc          3 of 3 items passed, 1707 s
    PASS  mutants      2 of 2 items passed, 1847 s
    PASS  sdc          21 of 21 items passed, 2554 s
    SIGNOFF OPEN are (not signed off): 25 passed; open: gatesim, power, ir

================================ ======================== ========================
Figure                           Second sign-off          This run
================================ ======================== ========================
setup slack, func, SS            +23.3 ps                 +21.9 ps
hold slack, func, FF             +9.6 ps                  +9.3 ps
hold slack, func, SS             +31.6 ps                 +31.1 ps
setup slack, shift, SS           +109.6 ps                +80.6 ps
clock skew                       28.1 ps                  29.1 ps
clock latency, SS                494 ps                   492 ps
placed cells                     82,986                   83,031
utilization (cells, taps, SRAM)  58.3%                    58.3%
signal wire                      725,933 um               723,866 um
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
Vt mix by cell count                        RVT 89.27%, LVT 10.73%, SLVT 0%: PASS
leakage at TT, cells                        0.0240 mW before the Vt recovery, 0.0182 mW after
leakage at TT, SRAMs' typical views         1.03 mW (placeholder figures of the SRAM model)
power at TT, workload window                61.72 mW (internal 44.76, switching 15.92, leakage 1.05)
static IR drop, 3% per rail                 VDD 2.56% (17.9 mV), VSS 2.49% (17.4 mV): PASS
clk insertion delay, routed                 266 to 384 ps
floorplan and scan target check             PASS
=========================================== ===================================================

The power and drop figures are the project's own (``make power-ir``), because the sign-off command's
power and ir checks take their activity from its gate simulation, which fails on this netlist. Both the
power and the drop rest on the SRAM model's placeholder power and the specification's 5 mW an SRAM.
