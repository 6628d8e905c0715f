Clock tree with a trunk to the center
=====================================

The first tree (``global_route_first``) had a latency of 568 to 637 ps and 68 ps
of skew, about twice the plan's estimate. Its report and the clock path of the
latest register show why. The builder started an H-tree at the ``clk`` pin on
the west edge and split the 5:1 outline in binary steps, so the tree had 9 to
11 levels, seven of them with a fanout of one or two. Each RVT buffer at SS
costs 40 to 50 ps, and the first branch drove 27 ps of wire through a loaded
``BUFx8`` (70 ps)::

    46.3   78.2 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)
    26.7  104.9 ^ clkbuf_1_0_0_clk/A (BUFx8_ASAP7_75t_R)
    70.4  175.3 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_R)
    ...
    53.0  549.7 ^ clkbuf_leaf_55_clk/Y (BUFx8_ASAP7_75t_R)

The gated branches added more. A clock gate that feeds 256 to 880 registers
spread over the block needs three or four levels below it, and the builder
delays every ungated register by as much to balance them (CTS-0927 reported
the gates 187 ps ahead of the last register).

Structure
---------

The clock stage now places a trunk of five ``BUFx16f`` by script, found from
the ``clk`` pin, the channels of banks 0 and 1 and the center between the
inner banks, all on the core's middle row. The trunk is ``dont_touch``, so the
builder keeps it and starts the tree at its end in the center. Clock wires are
estimated on M5 and the skew is bounded to 30 ps. Each clock gate with more
than 64 registers is copied once for each slice of 64 registers along the
block (120 copies, 176 on the final RTL), so that a gate sits near its
registers. On the same placement the copies cut the gates' lead on the last
register from 187 to 164 ps and the hold buffers from 6,091 to 4,534.

Building the leaf trees on a list of nets (``-clk_nets``, the trunk's end and
the gated nets) was tried and dropped. The builder then leaves gated branches
unbalanced, and the skew came to 330 ps.

The SRAMs' clock pins are taken off before the tree and put back after it. Each
bank's two macros get a ``BUFx12f`` of their own in the bank channel, fed from
the net one level above the leaf net of the bank's address registers, so that
the SRAMs are clocked about one buffer delay before those registers. On the same
placement, the two choices compare as follows:

=========================================== ================ ================
SRAM clock                                  with registers   one level earlier
=========================================== ================ ================
worst SRAM input hold before repair, FF     -40.6 ps         -19.8 ps
SRAM inputs that got hold buffers           19               16
hold buffers in the whole stage             6,608            4,768
=========================================== ================ ================

Few SRAM inputs need hold buffers at all, because every flop has only QN and
each write-data and address bit reaches the macro through an inverter. The
earlier macro clock is kept, since it halves the SRAM hold deficit and the
read path gains the same time.

Result
------

The first two columns compare the same netlist size (RTL of 22:50 and of 00:33,
die 425 and 440 um wide); the last is the final layout, whose RTL grew to a
die 475 um wide.

=============================== ============== ================ ================
Figure                          first tree     trunk, copies    final
=============================== ============== ================ ================
``clk`` latency                 568 to 637 ps  499 to 515 ps    544 to 565 ps
of which the shared trunk       none           about 240 ps     not measured
skew (builder)                  68 ps          15.6 ps          20.3 ps
path depth                      9 to 11        11 to 13         12 to 14
clock gate copies               none           120              176
hold buffers at the tree stage  6,245          4,768            7,233
setup after repair, SS          +23.2 ps       +9.7 ps          +6.4 ps
hold after repair, FF           +10.0 ps       +9.8 ps          +10.0 ps
=============================== ============== ================ ================

The total latency fell only by about 80 ps on the same size. About 240 ps of it
now lies in the trunk, which every register shares, so the 5% derates cancel on it in every
register-to-register check. The tree below the center still needs six to eight
levels to span 215 um each way and 14,000 registers. Larger leaf clusters (32
registers, 60 um) and ``BUFx16f`` in the tree were tried on the same placement
and saved at most 30 ps of latency for 1,700 more hold buffers, so the stock
cluster size of 24 stays. ``hclk`` has a tree of two levels in the control
strip, 113 ps of latency and 1.6 ps of skew.
