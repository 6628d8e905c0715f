Release 1.1: cell area and hand-off check at every corner
==========================================================

The first release 1.1 run (commit bc4607b, run record *Release 1.1 sign-off*) passed sign-off but missed two
targets of the release: its cell area was 498.3 um2 lower than release 1.0's where its hold buffers alone had
taken 528.7 um2 away, and ``make handoff-check`` failed at TT on the egress outputs' setup (8.29 ps against 5 ps).
This record covers the runs that closed both, and the clean sign-off of the layout that carries them.

Cell area
---------

Cause
   The logic and repair buffers grew by 41.7 um2 over release 1.0 (run record *Hold buffers taken out at their
   causes*, section *Cell area*), while the routed ECO's setup repair resized only 119 cells (65 up) and added no
   area in its own table. The placement's setup repair, on the other hand, ended 60.7 ps over its target
   (``3_place.log``: 813 buffers removed, 31,370 cells resized of which 6,141 up, 740 buffers inserted, worst slack
   +60.7 ps), and the clock stage's repair 15.0 ps over it. The slack that these repairs leave beyond their target
   stays in the layout as upsized cells and buffers.

Fix (run J)
   ``SPARE_SLACK_FOR_AREA`` (``flow/settings.mk``) lets timed global placement and every setup repair (placement,
   clock stage, routed ECO) give the slack beyond their target back for area and power. It is the layout tool's
   own setting, set through the hook ``spare_slack_for_area`` (see *Tools*). Nothing else changed: synthesis,
   floorplan, clock tree settings, margins and the Vt recovery are as in the first release 1.1 run.

Result, ``make layout`` at 8 threads, flow timing (functional mode, extracted wires):

=============================================== ======================= =======================
Figure                                          First 1.1 run (H2)      Run J
=============================================== ======================= =======================
placement repair: removed, resized, inserted    813, 31,370, 740        1,237, 27,127, 1,029
placement repair: worst slack at its end        +60.7 ps                +16.4 ps
clock stage: setup after repair                 +15.0 ps                +12.3 ps
routed, before the ECO: setup SS, hold FF       +11.5, +2.2 ps          +7.0, +0.7 ps
after the ECO: setup SS, hold FF                +30.2, +8.7 ps          +28.5, +11.7 ps
hold buffers                                    698                     724
placed cells                                    73,030                  72,789
cell area                                       12,162.0 um2            12,097.8 um2
=============================================== ======================= =======================

``make cell-count`` now also gives the cell area by class. Release 1.0 was rebuilt from its commit (6cfb43f) for
this table, cell for cell as released (80,019 placed cells, 12,660.3 um2):

======================= =============== ================ ============== ================ ===================
Class                   Release 1.0     Release 1.0      Release 1.1    Release 1.1      Change, um2
                        cells           um2              cells          um2
======================= =============== ================ ============== ================ ===================
hold buffers            7,519           585.4            724            57.9             -527.5
repair buffers          6,676           546.9            5,690          450.8            -96.1
scan enable tree        (repair)        0.0              599            67.2             +67.2
repair logic            635             67.9             549            55.4             -12.5
clock tree buffers      1,282           309.6            1,285          301.7            -7.9
port buffers            652             48.1             651            46.6             -1.5
logic                   45,069          4,498.8          45,105         4,513.4          +14.6
flops                   17,892          6,540.6          17,892         6,541.7          +1.1
clock gates, trunk,     294             63.0             294            63.0             0.0
SRAM clock, ties
placed cells            80,019          12,660.3         72,789         12,097.8         -562.5
======================= =============== ================ ============== ================ ===================

The cell area falls by 562.5 um2 where the hold buffers taken out account for 527.5 um2, so the target is met
with 35.0 um2 to spare. The sign-off configuration holds it as a goal (``cell_area_um2`` at most 12,132.8 um2).
The repair buffers and the scan enable tree together take 28.9 um2 less than release 1.0's repair buffers. The
logic is still 14.6 um2 above release 1.0's. Synthesis for the closer crossing bound gave 72 more cells (65,701
against 65,629); the rest of the difference was not traced.

Timing cost, sign-off ``--only slack,electrical`` on run J, against release 1.0 and the first 1.1 run: setup
+38.5 ps (func, SS; 1.0 +32.7, first 1.1 +39.9), +148.6 ps (shift, SS; +80.1, +147.4), +189.1 ps (func, TT;
+191.9, +208.4) and +273.6 ps (func, FF; +278.2, +289.3); hold +34.0 ps (SS; +29.9, +30.2), +18.0 ps (TT; +15.6,
+15.0), +11.8 ps (FF; +9.4, +8.2). Every electrical item passed. Setup at FF is the closest to release 1.0's, 4.6 ps
below it, inside the release's 5 ps. The Vt recovery left more LVT cells: 15.30% by count against 13.58% in the
first 1.1 run and 11.27% at release 1.0. The sign-off power run (``--only power,ir``) gave 99.148 mW against 99.30
and 99.42, and the IR drop passed.

Hand-off check at TT
--------------------

Cause
   The stand-alone constraints were written once for each mode, in a session of the slow corner, and their
   budgets counted from the register nearest the mean clock arrival at SS (``clk`` at
   ``u_issue.g_side[0].g_entry[11].data[51]``). The block's own constraints, timed in a session of one corner,
   choose that register at the corner being timed: at TT ``u_tracker.node_state[635]`` for ``clk`` and
   ``u_cdc.access_wdata[2]`` for ``hclk``. With the SS reference at TT, the egress outputs' setup stood at 242.03 ps
   against the block's 249.47 ps.

First fix
   The constraints of each mode are now written and timed in a session of each corner: ``are_func.sdc`` and
   ``are_shift.sdc`` at SS as before, ``are_func_tt.sdc``, ``are_func_ff.sdc``, ``are_shift_tt.sdc`` and
   ``are_shift_ff.sdc`` beside them. On the first 1.1 layout the egress outputs' setup at TT then agreed within
   0.86 ps, but their hold came 5.34 ps apart (block 55.57 ps, wrapper 50.23 ps). The block's worst egress output
   was ``out_data[169]``, with a common-path credit of 21.38 ps, and the wrapper's was ``out_mask[6]``: the check
   gave every port of a group the credit of the block's worst port, and the credit differs from port to port (over
   the egress outputs by 6.2 ps at SS and 8.9 ps at TT, over the scan outputs by 18.0 ps).

Second fix
   The block session of the check now reports the worst path of each port with its credit, and the wrapper's
   budget for each port carries that port's own credit. On the first 1.1 layout every mode and corner then passed,
   the largest difference 3.40 ps (shift, SS, setup of the AHB inputs), and the egress outputs' hold at TT came
   within 0.02 ps.

Seen to fail
   On the first 1.1 layout's views, with the same check: a TT model with 20 ps added to the clock-to-output tables
   of every ``out_*`` pin failed by 21.86 ps (setup) and 18.98 ps (hold) on the egress outputs, and the SS
   constraints timed at TT failed by 8.29 ps as before.

On the layout of run J, ``make handoff`` and ``make handoff-check`` passed: largest differences 1.36 / 1.00 ps
(func, SS, setup / hold), 1.35 / 1.00 ps (shift, SS), 1.17 / 1.04 ps (func, TT), 1.03 / 0.79 ps (func, FF).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of commit 282b5d6 with ``build/`` an empty
folder. It rebuilt run J's layout cell for cell (the same final DEF), wrote the hand-off views, proved the routed
netlist equal to the RTL, and ran the sign-off command (version 1.6d) and the own checks, in 48 minutes, 38 of them
in the sign-off command. The command's verdict was SIGNOFF PASS: 28 checks passed and none was open, with six
goals (placed cells, cell area, power, latency, throughput, die area). The record check wrote ``runs/signoff.csv``
afresh. Lines of the report::

    PASS  slack        36 of 36 items passed, 522 s
    PASS  power        4 of 4 items passed, 1238 s
    PASS  ir           2 of 2 items passed, 1470 s
    PASS  gatesim      22 of 22 items passed, 1818 s
    PASS  drc          3 of 3 items passed, 2074 s
    PASS  mutants      2 of 2 items passed, 2191 s
    PASS  sdc          21 of 21 items passed, 2253 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS are: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` itself exited non-zero on one own check only, the listed random-order throughput run (64.80 cycles
per allreduce against 64, as in release 1.0). Every other own check passed: four-state runs of the RTL and the
routed netlist, the scan shift through all 17 chains (17,892 flops), the Vt mix, the clock report, the floorplan
check, the hand-off check at SS in both modes and at TT and FF (largest difference 1.36 ps), the issue path
(+144.5 ps) and the cell count (724 hold buffers against the limit of 2,500).

================================ ================== ================== ==================
Figure                           Release 1.0        First 1.1 run      This run
================================ ================== ================== ==================
setup slack, func, SS            +32.7 ps           +39.9 ps           +38.5 ps
setup slack, shift, SS           +80.1 ps           +147.4 ps          +148.6 ps
setup slack, func, TT / FF       +191.9 / +278.2 ps +208.4 / +289.3 ps +189.1 / +273.6 ps
hold slack, func, SS             +29.9 ps           +30.2 ps           +34.0 ps
hold slack, func, TT             +15.6 ps           +15.0 ps           +18.0 ps
hold slack, func, FF             +9.4 ps            +8.2 ps            +11.8 ps
port register skew, clk, SS      13.9 ps            16.4 ps            21.2 ps (limit 47.05)
clock pin slew, TT               31.1 ps            30.6 ps            30.0 ps (limit 60)
clock latency, mean, SS          468 ps             486 ps             466 ps
placed cells                     80,019             73,030             72,789
hold buffers                     7,519              698                724
cell area                        12,660.3 um2       12,162.0 um2       12,097.8 um2
synthesized cells                65,629             65,693             65,693
signal wire                      703,207 um         747,325 um         743,535 um
power at TT, workload            99.42 mW           99.30 mW           99.15 mW
SRAM power (model + 5 mW each)   64.36 mW           64.38 mW           64.36 mW
static IR drop, VDD / VSS        2.65% / 2.56%      2.65% / 2.56%      2.65% / 2.56%
Vt mix, RVT / LVT / SLVT         88.73/11.27/0%     86.42/13.58/0%     84.70/15.30/0%
leakage of the cells, TT         0.0226 -> 0.0182   0.0240 -> 0.0189   0.0219 -> 0.0190 mW
leakage of the cells, SS         0.2666 -> 0.2256   0.2754 -> 0.2268   0.2584 -> 0.2305 mW
gate simulation                  22 of 22           22 of 22           22 of 22
lines and branches covered       99.6%, 99.3%       99.6%, 99.3%       99.6%, 99.3%
mutants caught                   29/30, 20/20       29/30, 20/20       29/30, 20/20
================================ ================== ================== ==================

The leakage figures are the hand-off Vt report's, before and after the Vt recovery; the SRAMs add 1.03 mW at both
corners from their placeholder model. The cells leak less than in the first 1.1 run before the Vt recovery and
slightly more after it (0.5% at TT, 1.6% at SS), since 15.30% of the cells stay LVT. Against release 1.0 they leak
4% (TT) and 2% (SS) more after the recovery. Setup at FF is 4.6 ps below release 1.0's and setup at TT 2.8 ps
below, both within the release's 5 ps; every other slack is at or above release 1.0's. The power by class from the
command's figures: clock 6.59 mW, registers 16.22 mW, logic 11.97 mW, SRAMs 64.36 mW.

Release run
-----------

``signoff run signoff/are.toml --release -j 6`` ran next on the same checkout, brought up to commit 4d125c3, which
adds only this record, documents and the record file that the first run wrote. It took 34 minutes and ended
SIGNOFF PASS, 29 checks passed with the record check (17 of 17 figures within its tolerance of the record)::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS are: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``.ci/run`` passed on a clean clone of commit 4f0d007 (the last commit that changed a script or a setting) with an
empty HOME, in 11 minutes.
