Bitterroot ARE specification
============================

The allreduce engine (ARE) reduces short FP32 messages among the eight endpoint ports of one switch group, so
that they never cross the network. Contributions arrive from the crossbar as 256-bit beats, wait in slot
memory, and are summed pairwise in recursive-doubling order by an adder array of eight FP32 lanes. Each final
sum beat leaves once toward the port-buffer row, with a rank mask that the crossbar uses to multicast it.

The block is one flat hard macro in the ASAP7 kit with eight ``fakeram_256x128`` SRAMs. It is closed at
1.0625 GHz at the SS corner (0.63 V, 100 C). Because there is one level only, the block's own timing is its
flat timing, and no budget is shared out between levels. What you see at the ports and registers is
specified in *Bitterroot ARE interface*. This document gives the pipeline, the slot memory, the floorplan
and the clocking, and derives the sizes and margins that follow from them.

Units
-----

============================  =========  ===========================================================
Module                        Domain     Function
============================  =========  ===========================================================
``are``                       both       top level, clock gates, reset synchronizer
``are_ingress``               core       ingress register at the pins, tag check, one write queue a side
``are_tracker``               core       accepted and stored bits, node state, two candidates a flow
``are_issue``                 core       round robin over 16 flows, bank port schedule, egress credits
``are_bank`` (4)              core       bank-side address, control and write-data registers
``are_side`` (2)              core       read and write multiplexers of one side
``are_sram``                  core       wrapper of one ``fakeram_256x128``
``are_adder``                 core       operand select, ``LANES`` lanes, result register, history
``are_fadd``                  core       one FP32 lane, three stages
``are_egress``                core       result FIFO, ``out_*`` registers, rank mask
``are_regs``                  core       register file and counters
``are_ahb``                   fabric     AHB-Lite slave
``are_cdc``                   both       four-phase request and acknowledge between the domains
``are_sync``                  both       two-flop synchronizer wrapper
``are_reset_sync``            core       reset synchronizer wrapper
``are_clock_gate``            both       ICG wrapper
============================  =========  ===========================================================

Reduction order
---------------

A flow of group size G (2, 4 or 8) reduces each beat index on its own. Step s pairs rank r with rank
r XOR 2^s, and every sum is made by one of seven fixed nodes. Because the order never changes, every rank's
result is bit-identical and equal to the reference model.

====  ====  ===========================  ===========================  ===================
Node  Step  Operand a (west)             Operand b (east)             Result slot
====  ====  ===========================  ===========================  ===================
n0    0     rank 0                       rank 1                       rank 0 (west)
n1    0     rank 3                       rank 2                       rank 2 (east)
n2    0     rank 5                       rank 4                       rank 4 (east)
n3    0     rank 6                       rank 7                       rank 6 (west)
n4    1     slot of rank 0 (n0)          slot of rank 2 (n1)          rank 0 (west)
n5    1     slot of rank 6 (n3)          slot of rank 4 (n2)          rank 4 (east)
n6    2     slot of rank 0 (n4)          slot of rank 4 (n5)          egress
====  ====  ===========================  ===========================  ===================

A flow of 2 ranks uses n0 only, a flow of 4 ranks uses n0, n1 and n4, and a flow of 8 ranks uses all seven.
The last node of a flow is final, and its result goes to egress and is never stored. Operand a is always the
value read on the west side. This swaps a and b against the lower-rank-first order for n1, n2 and n3, which
changes nothing because the add below is commutative bit for bit.

Each lane adds with round to nearest even. Subnormal inputs and results are flushed to zero with their sign
kept. Any NaN input, or infinities of opposite sign, give 0x7FC00000. Overflow gives infinity with the sign
of the result. An exact zero from operands of opposite sign is +0, and -0 + -0 is -0.

Slot memory and bank mapping
----------------------------

A slot holds one beat and is named by (flow f, rank r, beat b). There are 16 x 8 x 8 = 1024 slots in four
banks of 256 words of 256 bits, each bank built from two 256 x 128 macros. With p = r[2] ^ r[1] ^ r[0] and
h = f[0] ^ b[0], the bank is ``{p, h}`` and the word is ``{f[3:0], r[2:1], b[2:1]}``.

=====  ======  =====  =====
Bank   Side    p      h
=====  ======  =====  =====
0      west    0      0
1      west    0      1
2      east    1      0
3      east    1      1
=====  ======  =====  =====

The two operands of a node differ in exactly one rank bit, so they lie on opposite sides in banks of the same
h. Each side has one 256-bit read bus and one 256-bit write bus to the center. In one cycle a side can
therefore do one read and one write, on different banks. A node's result is written to the slot of its
operand a or b as the table shows, whose old content was read by the same node several cycles earlier.

Pipeline
--------

Edges are counted from the issue register at edge I. A bank access commanded at edge X uses its SRAM at
edge X+2.

==============  ====================================================================
Edge            Event
==============  ====================================================================
I               issue register, read commands
I+1             bank-side address and control registers
I+2             SRAM read, node done in the tracker
I+3             operand registers at the adder
I+4, I+5        adder stages
I+6             result register
I+7 to I+9      result history, ages 1 to 3
I+7             write command of a non-final result (lands at I+9), or final result to egress
==============  ====================================================================

At ``LANES = 4`` the adder takes each node in two halves, the result register is at I+7, every later edge moves
by one, and no node issues in the cycle after an issue.

A contribution captured at edge c is checked in the next cycle. It is written at c+1, either straight from the
ingress register or through its side's queue, and its stored bit is set by the write command. The tracker
registers two candidates a flow, so a node whose inputs were set at edge t can issue at t+2. A contribution
therefore issues at c+3 at the earliest, and a dependent node at I+4 after the later of its producers.

A consumer issued d cycles after its producer takes that operand from the result register (d = 4) or the
history (d = 5 to 7), and from d = 8 on it reads the bank, where the write landed at I+9. A producer's write
is cancelled when its consumer issues with d of 5 or less. For d = 6 and 7 the write still happens, although
the consumer does not need it.

Issue and the bank port schedule
--------------------------------

Each flow registers two candidate nodes. The first is the first ready node when the beats are scanned from 0
to 7 and the nodes of a beat from n6 down to n0. The second is the first ready node of the reverse scan. A
candidate is eligible when its flow is not clearing, it is not the node in the issue register, a final node
has an egress credit, and no bank that it reads is written at the same edge. The issue unit takes the first
candidate of a flow if it is eligible, else the second, and picks among flows by round robin, starting after
the flow that issued last. At most one node issues a cycle.

Each side serves, at every command edge, in this order:

#. the result write reserved when its node issued (7 edges earlier), unless it was cancelled,
#. else the head of the side's ingress write queue, which goes ahead of node reads,
#. else the beat in the ingress register, unless an eligible candidate reads its bank in this cycle, in which
   case the beat joins the queue.

A node reads one bank on each side, and only for operands that are not forwarded.

Latency
-------

The latency limit is the requirements' 24 cycles, from the edge that captures the last contribution of an
8-rank, 1-beat flow to the first edge at which ``out_valid`` and ``out_ready`` are both high, with no other
traffic. The specification keeps 2 cycles of margin, so every arrival order must finish within 22.

With ranks 0 to 7 on consecutive cycles and rank 7 captured at e0, the step-0 nodes n0, n1, n2 and n3 issue
at e0-3, e0, e0+2 and e0+3. Ranks 3 and 6 each wait a cycle in their queue behind a node read, which delays
n1 and n2 by one cycle but not n3. n4 issues at e0+4, n5 at e0+7 and n6 at e0+11. The final sum is in the result register at e0+17, in the ``out_*`` register at e0+18, and it is taken
at e0+19, so the latency is 19 cycles.

Bank-port conflicts add up to 3 cycles. In a 1-beat flow every slot has the same h, so a node that reads both
sides in the cycle that a beat arrives pushes that beat into its queue for one cycle. A reserved result write
can also hold a bank that a ready node needs. The worst order found is 0 1 2 3 5 6 4 7. There rank 7 waits a
cycle in its queue behind the read of n1, n3 then meets the result write of n0 on bank 0, and n4 takes the
next cycle. n3 issues 3 cycles late, and the latency is 22 cycles.

Table: latency figures of the cycle model, from ``python3 model/are_model.py --report``

================================================================  ==============================
Case                                                              Cycles
================================================================  ==============================
0 1 2 3 4 5 6 7                                                   19
0 2 4 6 1 3 5 7                                                   20
0 1 2 3 4 5 7 6                                                   19
7 6 5 4 3 2 1 0                                                   19
all 40,320 orders back to back                                    19 (1,440), 20 (25,312),
                                                                  21 (12,352), 22 (1,216)
1,000 random orders with gaps of 0 to 9 cycles                    at most 22
ranks 0 to 6 stored 30 cycles before rank 7                       19
================================================================  ==============================

The limit of 22 is met with no cycle to spare. An added adder stage or read stage costs 3 cycles, one for
each of the three dependent nodes, and would break the requirements' 24 in the worst order.

Throughput
----------

An 8-rank, 8-beat allreduce takes 64 ingress beats and 56 nodes (32 + 16 + 8). At one beat a cycle ingress
needs 64 cycles, which is the requirements' limit, and the nodes need 56 of them. Each side takes 32 ingress
writes and 24 result writes per allreduce, and serves up to 56 reads. With no write cancelled and no operand
forwarded both buses of a side are 56 / 64 = 87.5% busy, so the bank schedule has 8 free cycles a side per
allreduce.

Table: sustained figures of the cycle model, from ``python3 model/are_model.py --report``, with
``out_ready`` high and one beat offered a cycle. Every result beat was compared with the FP32 reduction.

======================================  ===========  ===========  ==============  ==========
Workload                                Cycles per   Bank reads   Result writes   Queue peak
                                        allreduce    per          per allreduce   a side
                                                     allreduce
======================================  ===========  ===========  ==============  ==========
1 flow, beat-major                      84.0         80.4         27.4            2
1 flow, rank-major                      104.0        89.9         29.9            5
16 flows in turn, beat-major            75.5         109.5        48.0            6
16 flows in turn, rank-major            66.3         96.4         40.6            6
16 flows, ports in turn                 64.1         93.2         36.2            4
======================================  ===========  ===========  ==============  ==========

In "flows in turn" each of the 16 flows offers its next beat in turn, so all flows send the same rank at the
same time. In "ports in turn" each cycle the next rank offers a beat, and each rank sends its messages flow
after flow. Bus use with 16 flows in turn (beat-major) is about 74% on every bus and every bank.

The rules as written miss the limit of 64 cycles in three workloads:

* One flow alone, beat-major, takes 84 cycles. The fixed scan keeps choosing the new round's low beats while
  the previous round's last beat waits, and its result holds back the senders. Scanning from the beat after
  the last one released, and taking the first two ready nodes of that scan as the candidates, gives 64.0
  cycles with the same latency figures (``python3 model/are_model.py --report --scan oldest``).
* 16 flows in turn take 75.5 cycles (beat-major) and 66.3 cycles (rank-major). Rank r lives on side p, so
  this traffic sends 16 to 32 beats in a row to one side, and that side's write bus also carries result
  writes. The 6-entry queues fill and ``in_ready`` falls. The model needs 16 entries a side for 64 cycles
  (depth 8 gives 72.5 and 64.5 cycles, depth 12 gives 69.5 and 64.0).
* One flow alone, rank-major, cannot reach 64 cycles in any design. A rank may not send the next round of a
  beat until it has received that beat's result, and rank 7's beat 0 is the 57th beat of a round, so the
  next round can start at about 56 + 20 = 76 cycles at the earliest. A single-flow run must use beat-major
  order to measure throughput.

With ports in turn the 6-entry queues are enough (64.1 cycles, queue peak 4). The choice between deeper
queues and this workload is open, and the sustained run decides which figure stands.

Queue depths and credits
------------------------

Each side has an ingress write queue of 6 entries. ``in_ready`` is a register and is high when, for both
sides, the queue count plus the beat in the ingress register plus the current ``in_ready`` plus one is at
most 6. This covers the beat in the ingress register and the beat that can still be captured before the
source sees ``in_ready`` low, without knowing their sides. The model shows no overflow, including even flows
only, which load one bank of each side, with ``out_ready`` low for 200 of every 400 cycles.

A final node takes an egress credit at issue. Its result enters the ``out_*`` register at I+7 and can leave
at I+8, and the credit can be used again at I+9. One credit therefore carries one result every 9 cycles. A
2-rank flow at full ingress makes a final node every 2 cycles, which needs 9 / 2, rounded up to 5 credits.
The egress holds 4 FIFO entries and the ``out_*`` register, so there are 5 credits.

Timing budget at SS
-------------------

The clock period is 941 ps. The RVT ``SDFHx1`` flop has 118 ps clock-to-QN and 36 ps setup at SS, which is
154 ps, or 162 ps with 5% OCV. The setup uncertainty is 3% of the period (28 ps), and derating the clock
branches that are not shared costs about 15 ps more.

=======================================  ==========
Item                                     ps
=======================================  ==========
clock period                             941
flop overhead with 5% OCV                -162
setup uncertainty                        -28
unshared clock branch derate             -15
logic and wire per stage                 736
=======================================  ==========

============================================================================  =======================
Path                                                                          Estimate (5% derate in)
============================================================================  =======================
SRAM read (218 ps clock-to-Q x 1.1), 200 um of wire, side and operand select  550 to 650 ps
issue register to bank-side registers, 200 um, fan-out to four banks          350 ps
result register to bank-side write-data registers                             350 ps
``in_*`` pins to ingress register (425 ps outside the block)                  at most 380 ps
egress register to ``out_*`` pins (375 ps outside the block)                  short
issue choice over 16 flows, candidate select, bank check                      10 to 12 logic levels
each adder stage                                                              a third of an FP32 add
============================================================================  =======================

An ``in_*`` path leaves 941 - 425 - 28 - 38 = 450 ps before clock latency, where 38 ps is the setup time with
OCV. It is held to 380 ps, so the ingress register is placed at the pins. An ``out_*`` path leaves
941 - 375 - 28 - 124 = 414 ps after the clock-to-Q time with OCV, and the egress register drives the pins
directly. The SRAM inputs need about 55 ps of hold (50 ps in the typical-only
view plus its 10% derate), fixed either by hold buffers at the 1,104 macro inputs or by a macro clock set
earlier than the bank-side registers. The choice is made from placed timing.

Floorplan
---------

Along the long axis, from west to east, lie the control strip (AHB, CDC, register file), bank 0, bank 1, the
center, bank 3 and bank 2. The center holds the ingress register under the ``in_*`` pins, the tracker and
issue unit, the adder array, and the egress FIFO over the ``out_*`` pins. Each bank is two macros standing
upright (R0 or MY) with their pin edges facing a channel of about 12 um that holds the bank-side registers.
The inner bank's channel also holds its side's multiplexers. The bank positions are found by a script that
queries the macros by master name.

Outline and utilization (estimate)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures rest on the standard-cell area estimated before synthesis. They will be replaced by the
synthesized cell area.

Each ``fakeram_256x128`` is 16.72 um wide and 84 um tall, so the eight macros cover 8 x 16.72 x 84 =
11,236 um2. The core height is set by the macro height and is about 88.6 um. With 7,500 to 9,500 um2 of
standard cells and 54% starting utilization, macros included, the core area is (7,500 + 11,236) / 0.54 =
34,700 um2 to (9,500 + 11,236) / 0.54 = 38,400 um2. The core is then 392 to 433 um wide, an aspect ratio of
4.4:1 to 4.9:1, against the requirements' 5:1. Four banks of 2 x 16.72 + 12 um take 182 um of that width.

Routing over the macros
~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power. Over a macro M1 to M4 are blocked and M5 and M7 are
vertical, so M6 is the only horizontal signal layer. At its 64 nm pitch M6 has 88.6 / 0.064 = 1,384 tracks
over the core height, and about 1,030 remain after the straps and the router's margin.

Over the outer macro of an inner bank cross the outer bank's read and write data (512 nets) and its address
and control. Over the inner macro cross the side's read and write buses (512 nets) and the commands of both
banks. The estimate is about 630 nets on each, 61% of the usable tracks. Keep M6 power straps off the macros
where the grid allows.

Pins
~~~~

===========  =====  ===================================================================
Edge         Pins   Ports
===========  =====  ===================================================================
north        268    ``in_valid``, ``in_ready``, ``in_data`` (256), ``in_flow`` (4),
                    ``in_rank`` (3), ``in_beat`` (3), centered over the center section
south        273    ``out_valid``, ``out_ready``, ``out_data`` (256), ``out_flow`` (4),
                    ``out_beat`` (3), ``out_mask`` (8), centered over the center section
west         128    ``clk``, ``rst_n``, ``hclk``, ``hresetn`` (4), AHB-Lite (89),
                    ``scan_en``, ``scan_in`` (17), ``scan_out`` (17)
east         0
===========  =====  ===================================================================

The center section is about 190 um wide at the outline estimate, so the north and south pins sit about
0.7 um apart, which is more than ten M5 tracks (48 nm pitch). The 128 west pins sit about 0.69 um apart over
the 88.6 um edge.

Power
~~~~~

The grid uses M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps whose M9 shapes are the supply pins. A
macro grid on M5 crosses the SRAMs' M4 supply stripes. The IR-drop limit is the requirements' 3% per rail,
with 5 mW per SRAM at one access a cycle. The whole limit belongs to this block, as it has no lower level.

Clocks, resets and modes
------------------------

The core clock ``clk`` (941 ps) and the fabric clock ``hclk`` (4.0 ns) are asynchronous. The only crossing is
the four-phase handshake between ``are_ahb`` and ``are_regs``, through two-flop synchronizers, with address,
write data and read data held stable while the request is up. These payload registers have no reset, so a
reset of one side cannot change a value that the other side is about to sample.

The ``clk`` tree enters at the west edge and runs a trunk to the center, and ``hclk`` stays in the control
strip. ``rst_n`` is asynchronous. It passes a two-flop synchronizer and becomes the synchronous reset of every
core register. The synchronized reset is ORed into every clock-gate enable, so gated registers are reset too.
``hresetn`` is deasserted synchronously to ``hclk`` by the system, is timed as an AHB-Lite input, and resets the
fabric domain directly, so the first transfer after reset is captured.

In mode ``shift`` both clocks run at 10 ns and ``scan_en`` is 1. The core flops form 16 chains and the fabric
flops one, so no chain crosses a clock domain and no lockup latch is needed. ``scan_en`` is also the test
enable of every clock gate.

Scan, clock gating and Vt
-------------------------

Every flop is a scan flop, and the chains are stitched by location after global placement and start and end
at the west edge. Register groups that load on a valid (bank-side registers, operand registers, adder stages,
result history, egress FIFO, ingress queues) are behind clock gates. Flops, clock buffers, scan and hold
buffers are RVT. Synthesis uses RVT and LVT, and timing repair may add SLVT. A recovery stage on the routed
database swaps cells back to RVT where slack allows, until SLVT is at most 32% and RVT at least 30% of the
cells, and leakage at TT is reported before and after.

Size
----

The planned size is about 50,000 placed cells, an estimate until the trial synthesis counts the cells at
``LANES = 8`` and ``LANES = 4``. At 4 lanes an allreduce takes 2 x 56 = 112 cycles, so only 8 lanes meet the
throughput limit and ``LANES = 8`` is signed off. Both values must simulate correctly. Queues of 16 entries a
side, if they are chosen, add about 2 x 10 x 266 = 5,300 flops to this estimate.

Reference model
---------------

The model in ``model/`` gives bit-exact FP32 sums and the cycle figures above. You can run its tests and
regenerate the adder vectors with these commands:

.. code-block:: sh

   python3 tests/model/test_fp32.py
   python3 tests/model/test_are_model.py
   python3 model/gen_vectors.py
   python3 model/are_model.py --report

The last command prints the latency, throughput and queue figures of this document and exits with 1 while a
limit is missed.
