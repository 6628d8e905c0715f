Cell count by class
===================

The requirements estimate about 50,000 placed cells. The frozen RTL synthesizes to 66,662 standard cells, and
the third whole sign-off (commit f97fb39) placed 83,031. This record accounts for both figures from that build.
``tests/cell_classes.py`` counted the synthesized netlist by unit, the DEF of each layout stage by class, and
traced every hold buffer of the final DEF to the pins that it serves::

    python3 tests/cell_classes.py --lef asap7sc7p5t_28_R_1x_220121a.lef --lef asap7sc7p5t_28_L_1x_220121a.lef \
      --lef asap7sc7p5t_28_SL_1x_220121a.lef --lef fakeram_256x128.lef --synth build/pg_h/synth/are.v \
      --def build/flow/results/3_place.def --def build/flow/results/4_cts.def \
      --def build/flow/results/5_2_route.def --def build/flow/results/6_eco.def --def build/flow/final/are.def

The LEF files are the kit's, under ``$PLATFORM_DIR/lef``. The netlist is a copy of ``build/flow/synth`` of that
build, taken before synthesis there was run again on later RTL (65,637 cells). Its instance names match those of
the floorplan's DEF one for one. The run took under 15 seconds.

Classes
-------

A cell's class comes from the name and master that the flow's stages give it. Synthesis names the flops and
clock gates by their register paths and the logic ``_N_``. The tap pass makes ``TAP_TAPCELL_ROW_*`` and the end
caps ``PHY_EDGE_ROW_*``. The port buffers are ``inputN`` and ``outputN`` (``buffer_ports``), the repair buffers
``rebufferN`` and ``load_slewN`` and the restructured logic ``remapN`` (``repair_design`` and ``repair_timing``),
and the hold buffers ``holdN`` (``repair_timing -hold``). The clock stage names its trunk ``clock_trunk_buffer_N``,
the bank clocks ``bankN_sram_clock_buffer`` and the clock gate copies ``*_cloneN``, and the tree builder names its
buffers ``clkbuf_*``. Fill and decap cells are ``FILLER_*``. The script stops on any cell whose name and master
fit no class.

======================================= ========= ========= ========= ========= =========
Class                                   place     cts       route     eco       final
======================================= ========= ========= ========= ========= =========
logic                                   46,364    46,173    46,173    46,173    46,173
tie cells                               65        65        65        65        65
repair logic (``remap``)                374       479       479       479       479
flops                                   17,892    17,892    17,892    17,892    17,892
clock gates                             43        219       219       219       219
clock tree buffers                      0         1,507     1,507     1,507     1,507
clock trunk and SRAM clock buffers      0         9         9         9         9
hold buffers                            1         7,238     7,238     8,988     8,988
repair buffers                          6,651     7,047     7,047     7,047     7,047
port buffers                            652       652       652       652       652
placed cells                            72,042    81,281    81,281    83,031    83,031
taps and end caps                       5,409     5,409     5,409     5,409     5,409
decap and fill                          0         0         111,381   111,732   111,732
SRAM macros                             8         8         8         8         8
======================================= ========= ========= ========= ========= =========

The placed cells are those that the sign-off's placement check counts (no fill, decap, taps or SRAMs), and the
final figure equals its 83,031. The 16,369 cells that the layout adds to the 66,662 of synthesis are these:

================================================== =========
Change from the synthesized netlist                Cells
================================================== =========
hold buffers                                       +8,988
repair buffers and inverters                       +7,047
clock tree, trunk and SRAM clock buffers           +1,516
port buffers                                       +652
restructured logic (``remap``)                     +479
clock gate copies                                  +176
tie cells for constant flop inputs                 +63
synthesized buffers, inverters and gates removed   -2,552
total                                              +16,369
================================================== =========

Repair removed 1,488 synthesized buffers (1,110 of them in the two side multiplexers), 693 inverters and 371
other gates, 2,361 of these cells at placement. The added tie cells drive the ``D`` pins of flops that hold a
constant.

Hold buffers
------------

Hold repair runs at the clock stage and in the routed ECO, both under the flow's constraints, which leave
``scan_en`` free so that the shift paths are repaired too. Each buffer is traced forward through further hold,
repair and port buffers and through inverters to the pins at the end. A pin of a flop, SRAM or clock gate counts
with its register group, and an output port with its unit:

======================================= ============== ============= =============
Register group                          Pin            Buffers       Pins served
======================================= ============== ============= =============
write queues                            SI             4,071         3,782
operand, result and history registers   SI             391           350
egress                                  SI             344           330
tracker state                           SI             190           155
bank registers and side multiplexers    SI             89            83
adder lanes                             SI             83            72
control                                 SI             70            16
candidates                              SI             43            35
ingress register                        SI             42            40
issue and bank schedule                 SI             41            35
SRAM macros                             ``wd_in``      2,296         983
SRAM macros                             ``addr_in``    9             14
SRAM macros                             ``we_in``      3             4
ingress register                        D              1,276         269
other registers                         D              31            134
scan enable tree, every flop and gate   SE             2             18,111
pins of several groups                  mixed          7             64
total                                                  8,988
======================================= ============== ============= =============

The scan inputs take 5,364 buffers, 60% of the total, and the write queues alone 4,071. The chains are stitched
by location, so a scan input is driven from its neighbour's QN over a short wire. The split of the scan inputs
by the clock net of the flop that drives them shows where the deficit lies::

    driver             with hold buffers  without
    same clock net                     0     6346
    another clock net               4881     6647
    a scan_in port                    17        1

No scan input whose driver hangs on the same leaf clock net needs a buffer. These paths are timed only in the
shift mode at sign-off, which holds ``scan_en`` at 0 in the functional mode. The SRAM write data take 2,296
buffers on 983 of the 1,024 ``wd_in`` pins, already 2,238 at the clock stage. The ingress register takes 1,276
buffers on 269 ``D`` pins, whose ``in_*`` inputs have a minimum input delay of 0 ps and reach it through buffers and inverters alone.

The ECO added 1,750 hold buffers, 1,164 of them on the scan inputs of the write queues (2,907 at the clock
stage).

Layout of the current RTL
-------------------------

After the RTL change for review row LR-3, the same script counted the current netlist and its layout (the build
of ``make layout`` at commit 46b0bb9, in the fixed outline)::

    python3 tests/cell_classes.py ... --synth build/flow/synth/are.v --def build/flow/results/3_place.def \
      --def build/flow/results/4_cts.def --def build/flow/results/5_2_route.def \
      --def build/flow/results/6_eco.def --def build/flow/final/are.def

======================================= ============= =============
Class                                   Frozen RTL    Current RTL
======================================= ============= =============
synthesized standard cells              66,662        65,629
flops                                   17,892        17,892
clock gates and their copies            219           219
clock tree, trunk and SRAM clock        1,516         1,291
hold buffers                            8,988         7,519
repair buffers                          7,047         6,676
repair logic (``remap``)                479           635
port buffers                            652           652
placed cells                            83,031        80,019
======================================= ============= =============

Synthesis counts 1,173 fewer cells in the tracker state and the candidates and 303 more in the write queues,
whose valid bits now compare the pointers with each entry, and the layout needed 1,469 fewer hold buffers, 1,164 of
them fewer at the ECO. The hold buffers serve the same kinds of pins as before: 3,822 on the scan inputs of the
write queues, 1,313 on the ingress register's ``D`` pins and 1,203 on 923 SRAM ``wd_in`` pins. No scan input
driven from the same leaf clock net has one (7,001 pins), while 4,259 of the 10,873 driven from another leaf
net do.

Bad inputs
----------

The script failed, as it must, on three damaged copies: the placed DEF with one port buffer renamed
``spare_buffer10000`` (``FAIL unclassified cell spare_buffer10000 (BUFx2_ASAP7_75t_R)``), the final DEF with
one hold buffer on a ``NAND2x1`` master (``FAIL unclassified cell hold13089 (NAND2x1_ASAP7_75t_R)``), and the
synthesized netlist with one register moved to a path outside every unit (``FAIL unclassified instance
u_spare.count_rank[3]$_SDFFE_PP0P_``). Its first run on the placed DEF also stopped, on a port buffer that
repair had sized to ``BUFx3``, and the port buffer class now takes any buffer size.

Left out
--------

The split by unit rests on the rule that a logic cell belongs to the registers that it feeds first, so a cell
on the way from one unit to another counts with the second. The reason for the hold deficit on the SRAM write
data, where the run record *Clock tree with a trunk to the center* had counted 16 SRAM inputs with hold buffers
on an earlier netlist, was not examined, and neither was the hold deficit of the ingress register. One buffer
named ``hold13089`` already stands in the placed DEF, where no hold repair runs, and its origin was not traced.

Release 1.1
-----------

Release 1.1 takes the hold buffers out at their causes (run records *Hold and repair buffers of release 1.0* and
*Hold buffers taken out at their causes*). ``make cell-count`` counts its layout with the same script, which now
also knows the delay cells, the scan enable tree and the repair trees, gives the cell area of each class from the
LEF sizes, and fails when the final DEF holds more than 2,500 hold buffers. The first column of release 1.1 is run
H2 of that record (commit bc4607b), which the first clean sign-off of the release rebuilt cell for cell. The
second is run J of the run record *Release 1.1: cell area and hand-off check at every corner*, in which placement
and setup repair give spare slack back for area; the release's clean sign-off rebuilt it cell for cell:

======================================= ============= ============== ==============
Class (final DEF)                       Release 1.0   1.1, run H2    1.1, run J
======================================= ============= ============== ==============
synthesized standard cells              65,629        65,693         65,693
flops                                   17,892        17,892         17,892
clock gates and their copies            219           219            219
clock tree, trunk and SRAM clock        1,291         1,267          1,294
hold buffers                            7,519         698            724
scan enable tree                        (repair)      599            599
repair buffers                          6,676         5,822          5,690
repair logic (``remap``)                635           600            549
port buffers                            652           651            651
logic and tie cells                     45,135        45,282         45,171
placed cells                            80,019        73,030         72,789
cell area                               12,660.3 um2  12,162.0 um2   12,097.8 um2
======================================= ============= ============== ==============

The area of each class, before and after, is in the run record of run J. In run H2 the hold buffers served 269
ingress ``D`` pins (549), the operand, result and history registers (60 on ``D`` pins), and 66 scan inputs. In run
J they serve 267 ingress ``D`` pins (561), 39 egress ``D`` pins (39), 18 on 144 write queue ``D`` pins, 85 scan
inputs (85), and 21 buffers serve other pins; 555 pins in all. Of the 17,892 scan inputs, 16,889 are driven from a flop on the same
leaf clock net and take none, and 84 of the 985 driven from another leaf take a hold buffer. The scan enable's own
tree replaces about 1,086 repair buffers of release 1.0's. One SRAM ``wd_in`` pin takes a buffer in run J, none in
run H2.
