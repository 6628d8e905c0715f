Metal-only ECO: the REVISION register
=====================================

The ECO adds a read-only register REVISION at 0x24, which reads 0x00000103, to the routed base of release 1.3
without a change to its cells. The RTL and bench changes are patches in ``eco/``, and ``make metal-eco`` patches a
copy of the base's routed database on its spare cells. This record covers the first ECO run (run E1) on the base
of run S1 (run record *Spare cells in the base layout*), in the working build at commit e55dace.

The patch
---------

The ECO stage first reads the base's netlist. The read data register ``u_regs.access_rdata`` loads through a
multiplexer at D that feeds back its own output, not through a clock gate, and its flops hold the RTL's value, so
D carries the next value. Its load enable was found by simulating the cone of every bit's next value: the net
``net9050``, three inversions below the OR4 that holds the register, is high to load. Every word above 8 already
loads 0 on all 32 bits. The word flops ``u_cdc.access_word`` drive only QN, so their nets carry the inverted word
bits. The patch in ``eco/revision.tcl`` is then nine gates: a decode of word 9 (001001) from the inverted bits
in two NAND2, two NOR2 and an AND2, an AND2 with the load enable, and an OR2 into the D input of each of bits 0, 1
and 8. The stage simulated the patched next value for all 64 words before routing.

Each gate went to the nearest free spare of its type, measured from the centre of the pins that it connects to
(``build/eco/flow/reports/spare_assignment.rpt``)::

    role         spare                                master                    x_um      y_um  distance
    decode_0_3   spare_03_NOR2x1_ASAP7_75t_R_1        NOR2x1_ASAP7_75t_R      12.366    90.315    15.384
    decode_1_2   spare_03_NAND2x1_ASAP7_75t_R_1       NAND2x1_ASAP7_75t_R     11.718    90.315    12.379
    decode_4_5   spare_03_NAND2x1_ASAP7_75t_R_0       NAND2x1_ASAP7_75t_R     11.394    90.315    12.049
    decode_low   spare_03_NOR2x1_ASAP7_75t_R_0        NOR2x1_ASAP7_75t_R      12.042    90.315     9.721
    decode_word  spare_03_AND2x2_ASAP7_75t_R_0        AND2x2_ASAP7_75t_R      12.690    90.315    18.405
    decode_read  spare_02_AND2x2_ASAP7_75t_R_0        AND2x2_ASAP7_75t_R      12.690    60.885    20.858
    set_bit_0    spare_02_OR2x2_ASAP7_75t_R_1         OR2x2_ASAP7_75t_R       13.338    60.885     8.682
    set_bit_1    spare_02_OR2x2_ASAP7_75t_R_0         OR2x2_ASAP7_75t_R       13.014    60.885     8.696
    set_bit_8    spare_01_OR2x2_ASAP7_75t_R_1         OR2x2_ASAP7_75t_R       13.338    31.725    26.669

The spares' inputs came off their tie nets, the three D pins moved to the OR2 outputs, and the wires of every
net whose pins changed were destroyed: 9 new nets, the 6 word nets, the load enable, the 3 old D nets and the 3 tie
nets, 22 in all. Incremental global routing and detailed routing on M2 to M7 then routed them with 0 violations,
and the router's DRC and antenna checks found none. No spare buffer was needed. The stage compares every instance
with the base and found all 184,436 unchanged (fill included). The stage took about 45 seconds.

The new and changed nets have 446.0 um of wire, against 228.2 um on those nets before. The worst crossing path
into the read data at SS (flow's extraction, both modes alike)::

    eco: shift before crossing access_word to access_rdata: setup slack 127.1 ps to u_regs.access_rdata[10]$_DFFE_PP_/D
    eco: shift after crossing access_word to access_rdata: setup slack 80.4 ps to u_regs.access_rdata[0]$_DFFE_PP_/D
    eco: func after block: setup 30.9 ps, hold 29.6 ps

The path now runs through the decode on the spares of cluster 03 and an OR2 of cluster 02, which costs 46.7 ps.
It stays inside the crossing's bound of one core period with 80 ps to spare, and the block's worst paths keep
their slack.

Sign-off of the ECO, first tries
--------------------------------

``signoff run signoff/are_eco.toml --only frozen`` first failed 13 of 19 items with ``layers`` set to M1 to M7
and V1 to V6::

    layer/M1  fail  22 changes: _004980_ (VIA12 new at 12.231 90.261), _004981_ (VIA12 new at 11.583 90.405) ...
    layer/M4  fail  15 changes: _004980_ (VIA34 new at 12.717 90.012), ...

The sign-off command reads ``layers`` as the layers that must not change, like the rest of ``[frozen]``, so the
configuration now lists the power grid's layers M8 and M9 and the vias V7 and V8 as frozen. Together with
``base_layers`` this holds the ECO to signal wires on M1 to M7 and their vias. ``start`` is the base's DEF,
because the sign-off's tools cannot read the layout tool's database. With that, ``frozen`` passed 10 of 10 items
(cells added, removed, resized and moved 0, 22 nets rerouted), ``equiv`` proved the ECO's routed netlist against
the synthesized patched RTL, and ``slack`` passed 36 of 36 with the worst setup +37.5 ps and hold +10.2 ps.

The ECO's own design description first listed a thirteenth bench run, ``revision``, and the sign-off's design
check failed it (``bench/runs: 13 runs (at most 12)``). The sign-off now runs the base's twelve runs of the
patched bench, in which the ``ahb`` run reads and writes REVISION, and ``make eco-sim`` runs all thirteen.

Each check of the ECO stage failed once on a damaged patch: a decode not qualified by the load enable, swapped
word bits, bit 8's OR2 fed from bit 1's old D net, a wrong count of words, and a spare moved by the stage. The
stage's retry on DRT-1231 (a pin without an access point) did not occur and is not tested.

Finding the load enable by structure
------------------------------------

The ECO stage no longer simulates the netlist. It follows each bit's D input to the cell whose term with the bit's
own output holds the load enable, and requires all 32 bits to name the same root net with the same sense
(``_030058_``, low to load). It then takes ``net9050`` from the root's 13 buffered copies by the same rule as
before. The stage checks no function, so the damaged patches above that its simulation caught (the unqualified
decode, the swapped word bits and bit 8's OR2 on bit 1's old D net) are left to the equivalence check of the
routed ECO. They were not run against it. The count of words is no longer a parameter of the patch, and the check
of moved or resized instances stays in the stage.

The new stage was run on the base of release 1.3's clean build (run record *Release 1.3 sign-off*) at 4 threads.
Its spare assignment report and the ECO's DEF and netlist are identical, byte for byte, to those of that build:
22 nets rerouted with 446.0 um of wire, and all 184,436 instances as in the base. ``make eco-routed-equiv``
proved the routed netlist against the patched RTL, and ``signoff run signoff/are_eco.toml --only frozen`` passed
10 of 10 items. The sign-off's gate simulation was not run again. On a copy of the base in which bit 8's OAI21
reads the inverted copy ``net9268`` of the enable, the stage stops before it patches (bit list shortened)::

    eco: the bits of u_regs.access_rdata[*]$_DFFE_PP_ disagree on the load enable (root, high to load):
    {_030058_ 0} {0 1 2 3 4 5 6 7 9 10 ... 31} {_030058_ 1} 8
