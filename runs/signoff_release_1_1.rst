Release 1.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of commit bc4607b with ``build/`` an empty
folder. It rebuilt the layout with the hold buffers taken out at their causes (run record *Hold buffers taken out
at their causes*), wrote the hand-off views, proved the routed netlist equal to the RTL in the equivalence checker,
and ran the sign-off command (version 1.6d) and the own checks. It took 55 minutes, 44 of them in the sign-off
command. The command's verdict was SIGNOFF PASS: 28 checks passed and none was open, the goals on the placed cells
and the power among them. The record check wrote ``runs/signoff.csv`` afresh for this layout.

Lines of the report::

    PASS  bench        15 of 15 items passed, 745 s
    PASS  slack        36 of 36 items passed, 836 s
    PASS  coverage     3 of 3 items passed, 958 s
    PASS  equiv        6 of 6 items passed, 998 s
    PASS  power        4 of 4 items passed, 1309 s
    PASS  ir           2 of 2 items passed, 1633 s
    PASS  gatesim      22 of 22 items passed, 1727 s
    PASS  drc          3 of 3 items passed, 2230 s
    PASS  mutants      2 of 2 items passed, 2317 s
    PASS  sdc          21 of 21 items passed, 2616 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS are: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` itself exited non-zero, because two own checks failed:

* the random-order throughput run, 64.80 cycles per allreduce against 64, as in release 1.0;
* the hand-off check at TT, on the egress outputs' setup (``check_timing: egress out max 249.47 242.03 241.18
  8.29 FAIL``). The model in its wrapper agrees with the stand-alone constraints within 0.85 ps. The 7.4 ps between
  the block and the stand-alone constraints comes from the budgets' reference register, which the stand-alone
  constraints take at SS and the block's own constraints take nearest the mean arrival at TT. The check passed at
  SS in both modes and at FF.

Every other own check passed: four-state runs of the RTL and the routed netlist, the scan shift through all 17
chains, the Vt mix, the clock report, the floorplan check, the issue path (+145.8 ps) and the cell count (698 hold
buffers against the limit of 2,500). Both misses stand in ``signoff/pending``.

================================ ======================== ========================
Figure                           Release 1.0              This run
================================ ======================== ========================
setup slack, func, SS            +32.7 ps                 +39.9 ps
setup slack, shift, SS           +80.1 ps                 +147.4 ps
setup slack, func, TT / FF       +191.9 / +278.2 ps       +208.4 / +289.3 ps
hold slack, func, SS             +29.9 ps                 +30.2 ps
hold slack, func, TT             +15.6 ps                 +15.0 ps
hold slack, func, FF             +9.4 ps                  +8.2 ps
port register skew, clk, SS      13.9 ps (limit 47.05)    16.4 ps
clock pin slew, TT               31.1 ps (limit 60)       30.6 ps
clock latency, mean              468 ps                   486 ps
placed cells                     80,019                   73,030
hold buffers                     7,519                    698
cell area                        12,660 um2               12,162 um2
synthesized cells                65,629                   65,693
signal wire                      703,207 um               747,325 um
power at TT, workload            99.42 mW (64.36 SRAM)    99.30 mW (64.38 SRAM)
static IR drop, VDD / VSS        2.65% / 2.56%            2.65% / 2.56%
Vt mix, RVT / LVT / SLVT         88.73 / 11.27 / 0%       86.42 / 13.58 / 0%
leakage of the cells, TT         0.0226 -> 0.0182 mW      0.0240 -> 0.0189 mW
leakage of the cells, SS         0.2666 -> 0.2256 mW      0.2754 -> 0.2268 mW
gate simulation                  22 of 22                 22 of 22
lines and branches covered       99.6%, 99.3%             99.6%, 99.3%
mutants caught                   29 of 30, 20 of 20       29 of 30, 20 of 20
================================ ======================== ========================

The leakage figures are the hand-off Vt report's, before and after the Vt recovery; the SRAMs add 1.03 mW at both
corners from their placeholder model. The cells' leakage after the recovery rose by 4% at TT and 0.5% at SS,
because the routed repair to 30 ps of setup leaves more LVT cells (13.58% against 11.27%). The signal wire grew by
44 mm; which nets took it was not measured, and the router reported no
violation. The power fell by 0.12 mW (instance power from the command's table, by class): the hold buffers took
0.75 mW less, and the logic 0.29, the clock tree 0.17, the repair buffers 0.10 and the flops 0.06 mW more.

Release run
-----------

``signoff run signoff/are.toml --release -j 6`` ran next on the same checkout, with the record that the first run
wrote. It took 45 minutes and ended SIGNOFF PASS, 29 checks passed with the record check (17 of 17 figures within
its tolerance of the record)::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS are: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``.ci/run`` passed on a clean clone of commit 75cfb4c with an empty HOME, in 14 minutes.
