Layout of the dense outline
===========================

The dense outline's layout (``make layout-dense``, build ``build/dense``, 8 threads) is release 1.2's netlist in
the outline that the trial fixed, 389.664 x 92.88 um at 62.5% starting utilization, with a placement density of
0.76 and the port budgets' reference taken at the slow corner (run record *Trial of the dense outline*). The
floorplan script derived the rest from the outline: the center from 123.714 to 285.984 um, the north and south
pins over its middle 80% (140.17 to 269.53 um), 38 spare clusters and 36 M9 straps a rail. It repeated the trial's
62.5% run of round 2 figure for figure. The routed layout is pictured in ``runs/layout_dense.png``.

Placement and global route
--------------------------

Placement ended at +8.48 ps with ideal clocks, the tree at +12.1 ps, global routing at -5.4 ps with 42 tracks
over the reduced capacity on 40 edges and none short, detailed routing at +5.4 ps with no violation, and the
routed repair and the Vt recovery at +18.5 ps (flow timing at SS with both corners loaded). Hold at FF ended at
+10.0 ps.

===================  ===========  ===========  =============================================================
Class                Placed, ps   Routed, ps   Worst routed path
===================  ===========  ===========  =============================================================
issue                +9.7         +18.5        ``u_issue.result_write`` to ``u_issue.entry_valid[12]``
adder stages         +8.5         +24.2        lane 1 ``operand_b[40]`` to ``align_smaller[2]``
other (counters)     +15.0        +35.3        ``u_regs.count_disabled[14]`` to ``count_disabled[1]``
banks                +70.3        +36.3        ``u_issue.write_index[3]`` to ``u_bank0.write_data_q[165]``
clock gate enable    +221.6       +40.6        ``out_ready`` to the egress gate's enable
operand select       +178.0       +48.4        ``u_issue.forward_b[2]`` to ``operand_b[226]``
ports                +76.3        +49.3        ``u_egress.out_data[42]`` to ``scan_out[5]``
ingress and egress   +132.9       +63.3        ``u_egress.fifo_count[1]`` to ``out_data[165]``
crossings            +111.5       +106.6       ``u_cdc.access_word[2]`` to ``u_regs.count_disabled[1]``
SRAM read            +293.4       +322.8       bank 0 ``rd_out[71]`` to ``operand_a[199]``
SRAM inputs          +627.2       +496.9       ``u_bank1.address_q[7]`` to its SRAM's ``addr_in[7]``
===================  ===========  ===========  =============================================================

The ten worst routed paths all start at ``u_issue.result_write``, a single register whose fan-out reaches the
issue unit's queue heads, counts and entry flags (+18.5 to +23.1 ps). Its clock arrives 492.6 ps after the edge
with the late derate, against 396.8 ps at the capturing ``entry_valid[12]`` with the early one, so the path
carries about 68 ps of clock skew on top of its 793 ps of logic, and the routed repair stopped there, short of its
30 ps margin. The sign-off reads the same path at +28.1 ps. In the base the issue class ends at +31.4 ps. The
adder lanes, the SRAM read paths and the banks are not binding, and the SRAM read paths gain about 76 ps after
placement over the base (+293.4 against +216.8 ps), as the banks lie closer to the adder array. Nothing called for
another bank order or other regions.

The congestion windows of the global route (``make congestion-windows``, route guides against the tracks left
after the 25% adjustment) are fullest in the western half of the center at its middle rows, where the west
side's buses meet the adder array, and not at the center's ends::

    congestion: window at (174.8, 41.8) um, horizontal 126%, vertical 110% of the tracks left to routing
    congestion: window at (174.8, 51.1) um, horizontal 126%, vertical 104% of the tracks left to routing
    congestion: window at (164.9, 41.8) um, horizontal 125%, vertical 106% of the tracks left to routing

The base's fullest window reads 117% and 100% by the same measure. Detailed routing ended without a violation.

Port budgets at the slow corner
-------------------------------

The dense outline's stages take the budgets' reference at the slow corner alone (``FLOW_BUDGET_CORNER``). With
both corners loaded the flow then chose the same reference register as with the slow corner alone, and every port
group read the same slack in both sessions (``make port-paths OUTLINE=dense`` with ``PORT_CORNERS`` of ``slow
fast`` and of ``slow``)::

    ports: clk mean arrival at the slow corner 446.9 ps over 15695 registers
    ports: in_data worst setup 129.7 ps, in_data[34] to u_ingress.beat_data[34]$_DFF_P_/D
    ports: out_ready worst setup 40.6 ps, out_ready to u_egress.u_out_gate.u_icg_clone2/ENA

The sign-off's own reference for ``clk`` at SS is ``u_issue.g_side[0].g_entry[1].data[233]`` at 448.2 ps, and
for ``hclk`` ``u_ahb.hrdata[23]`` at 93.5 ps, against the flow's mean arrivals of 446.9 and 92.8 ps, so the port
budgets of the flow and the sign-off stand within 1.3 ps of each other. The sign-off lists no port path among its
worst paths, so a single port path's slack was not read from it.

Vt mix, leakage and cells
-------------------------

No path needed SLVT after the tree, so the routed netlist has none. The routed netlist is 85.33% RVT and 14.67%
LVT by cell count, spare cells included. The leakage of the cells at TT was 0.0198 mW before the Vt recovery and
0.0172 mW after it, and at SS 0.2318 and 0.2073 mW. The layout has 69,956 placed cells, 602 of them hold
buffers, and 11,147 um2 of cells.

Sign-off
--------

The whole sign-off ran in the working build of commit 35f2edb with nothing else changed (``signoff run
signoff/are_dense.toml -j 8 --out build/signoff/are_dense``, 54 minutes, while the trial's IR runs and the hand-off
views ran beside it). It passed 28 checks and failed one::

    PASS  slack        36 of 36 items passed, 808 s
    PASS  ir           2 of 2 items passed, 2271 s
    PASS  drc          3 of 3 items passed, 2408 s
    PASS  mutants      2 of 2 items passed, 2565 s
    PASS  sdc          21 of 21 items passed, 3216 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for are_dense: run once with --record, and commit it
    SIGNOFF FAIL are_dense (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check holds a level to the figures of its last run with ``--record``, and the dense outline has had
none, so it can only pass after the clean ``make signoff SIGNOFF_FLAGS=--record``, which writes the level's rows.

=====================================  ======================  ======================
Figure (sign-off)                      Base (release 1.4)      Dense outline
=====================================  ======================  ======================
die area                               44,096.5 um2            36,192.0 um2
starting utilization (rule)            54% (frozen netlist)    62.5%
final utilization of the core          54.5%                   66.0%
cell area                              11,295.6 um2            11,147.3 um2
placed cells, hold buffers             71,375, 818             69,956, 602
wire length                            702,860 um              620,635 um
power at TT, sustained workload        98.32 mW                97.15 mW
setup at SS, func and shift            +37.5, +151.5 ps        +28.1, +117.2 ps
setup at TT, func and shift            +191.1, +411.3 ps       +196.2, +392.8 ps
setup at FF, func and shift            +273.5, +548.5 ps       +280.6, +545.7 ps
hold at SS, TT and FF                  +30.5, +16.3, +10.2 ps  +32.6, +17.0, +10.4 ps
static drop VDD, VSS                   2.64%, 2.56%            2.53%, 2.57%
clock arrival at SS (mean), skew       499 ps, 34.7 ps         448 ps, 42.6 ps
port skew at SS                        10.9 ps                 21.1 ps
Vt mix RVT, LVT, SLVT                  86.45, 13.55, 0%        85.33, 14.67, 0%
leakage of the cells TT, before/after  0.0216, 0.0171 mW       0.0198, 0.0172 mW
leakage of the cells SS, before/after  0.2506, 0.2081 mW       0.2318, 0.2073 mW
hand-off check, largest difference     1.46 ps                 3.43 ps
global route overflow (flow)           42 tracks on 41 edges   42 tracks on 40 edges
grid change                            none (the base's grid)  none
clock insertion delay (clock report)   226.6 to 401.9 ps       206.2 to 370.6 ps
flow runtime, synthesis to GDS         4.2 min, 8 threads      6.0 min, 8 threads
ten worst routed paths at SS (flow)    8 adder, 2 issue        10 issue
range of those ten paths               +30.9 to +33.9 ps       +18.5 to +23.1 ps
=====================================  ======================  ======================

The base's figures are those of its release run at release 1.4. The Vt mix, the leakage and the hold buffers come
from ``make handoff-dense`` and ``make cell-count``, the hand-off check from ``make handoff-check-dense``, the
insertion delay from the clock report, and the rows marked flow from the layout's own timing. The
worst setup path of the shift mode is the crossing into the read data register (``u_cdc.access_word[2]`` to
``u_regs.access_rdata[7]``), bounded to one core period. The shorter die cut the wire length by 11.7% and the
clock arrival by 51 ps, and power at TT fell by 1.2%. The SRAM figures in power and drop are estimates on the SRAM's
placeholder views.

Own checks
----------

``make own-checks-dense`` ran in the same build. The scan shift run passed through all 17 chains (15,766 flops),
the four-state runs, the Vt mix, the floorplan checks of the placed and routed layout, the hand-off check
(largest difference 3.43 ps, shift mode at SS), the cell count (602 hold buffers), the spare cells (1.19% of the
placed cells, largest distance 25.650 um) and the order check against the base (every edge's pins, layers and
order, the macros' masters, orientations and order) all passed, and the issue path read +103.8 ps. The clock
report stopped on the constraints: the layout's settings set ``FLOW_BUDGET_CORNER``, which the report's timer,
with one corner and without the layout tool's arrivals by corner, refused::

    Error: are_func.sdc, 18 FLOW_BUDGET_CORNER is set, but this tool has no clock arrivals by corner

The constraints now take the reference at one corner only where a session loads several, and a session of one
corner takes it as the sign-off does (commit fbb8de5). The clock report then passed on the same layout::

    clock_report: clk insertion delay 206.2 to 370.6 ps, spread 164.5 ps
    clock_report: hclk insertion delay 51.6 to 65.8 ps, spread 14.2 ps

against 226.6 to 401.9 ps (spread 175.2 ps) in the base. ``make routed-equiv-dense`` proved the routed netlist
equal to the RTL.
