First whole sign-off
====================

The first whole run of the sign-off command (``signoff run signoff/are.toml -j 6``) read the routed layout of
the frozen RTL (commit 69f9ca3), built by ``make layout`` from the flow of commit ead34aa and saved before the run.
It took 33 minutes. The verdict was SIGNOFF FAIL, with 25 checks passed and gatesim, power, ir and record failed.

Lines of the report::

    PASS  bench        15 of 15 items passed, 554 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 1577 s
    PASS  rtl          7 of 7 items passed, 863 s
    PASS  slack        36 of 36 items passed, 694 s
    PASS  drc          3 of 3 items passed, 1452 s
    FAIL  gatesim      12 of 22 items passed, 1146 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 136.4 ns, edge 145:
            result flow 0 beat 1 element 0: expected caedaaa3, got 41c2ea79
    ERROR power        0 of 1 items passed, 599 s
    ERROR ir           0 of 1 items passed, 599 s
    ERROR record       0 of 1 items passed, 0 s

================================ =================
Figure                           Value
================================ =================
setup slack, func, SS            +22.9 ps
hold slack, func, FF             +9.6 ps
setup slack, shift, SS           +156.5 ps
clock skew                       28.1 ps
clock latency, SS                494 ps
synthesized cells                66,662
placed cells                     82,986
die                              474.77 x 92.88 um
utilization (cells, taps, SRAM)  58.3%
lines and branches covered       99.6%, 99.3%
mutants caught                   29 of 30, 20 of 20
router and DRC violations        0, 0 (40,780 markers in rules that stock blocks break too)
================================ =================

The gate simulation passes on the synthesized netlist and fails on the routed one. The same check on the
netlist of each stage (``--only gatesim`` on the DEF of the floorplan, the placement, the clock tree and the
route) passes at the floorplan and fails from the placement on, and the run record *Workload on the layout's
netlist* narrows it to the swap of the flops for their scan twins. The equivalence and rtl checks prove the routed
netlist equal to the RTL, and the command's own flattened netlist passes once the scan flops' expressions are
replaced by the plain flop's, which is the same function with ``scan_en`` at 0. The item is therefore listed as a
possible fault of the command. Power and IR drop need the workload on that netlist and were not measured.

The own checks on the same layout: the scan shift passes through all 17 chains (17,892 flops, ``make
scan-shift``), the four-state runs on the RTL and on the routed netlist find no unknown control output after either
reset (``make four-state four-state-netlist``), and the Vt mix by cell count is RVT 80.1%, LVT 20.0% and SLVT 0% (``make vt-mix``),
with 0.0244 mW of standard-cell leakage at TT and 1.03 mW for the SRAMs' typical views (an estimate). Not run on
this layout: the record (it needs a clean run), the leakage before the Vt recovery.
