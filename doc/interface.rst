Bitterroot ARE interface
========================

The ARE takes contribution beats from the crossbar on a valid/ready stream, sums the contributions of each
(flow, beat) over the ranks of the flow, and sends one result beat per (flow, beat) toward the port-buffer
row. Software sets up the flows and reads counters through an AHB-Lite slave on the fabric clock. This
document gives everything that you can see at the ports and registers. The pipeline behind them, and the
latency and throughput figures, are in *Bitterroot ARE specification*.

Ports
-----

===============  ====  =====  ======  ==============================================================
Port             Dir   Width  Clock   Meaning
===============  ====  =====  ======  ==============================================================
``clk``          in    1              core clock, 941 ps
``rst_n``        in    1      async   core reset, active low
``hclk``         in    1              fabric clock, 4.0 ns, asynchronous to ``clk``
``hresetn``      in    1      hclk    fabric reset, active low, asserted and deasserted synchronously to ``hclk``
``in_valid``     in    1      clk     a contribution beat is offered
``in_ready``     out   1      clk     the block takes a beat, driven by a register gated by the core reset
``in_data``      in    256    clk     eight FP32 elements, element e in bits 32e+31 to 32e
``in_flow``      in    4      clk     flow
``in_rank``      in    3      clk     rank within the flow's group
``in_beat``      in    3      clk     beat index within the message
``out_valid``    out   1      clk     a result beat is offered, driven by a register gated by the core reset
``out_ready``    in    1      clk     the receiver takes the beat
``out_data``     out   256    clk     eight FP32 sums, element e in bits 32e+31 to 32e
``out_flow``     out   4      clk     flow of the result
``out_beat``     out   3      clk     beat index of the result
``out_mask``     out   8      clk     ranks that receive the beat, (1 << G) - 1
``hsel``         in    1      hclk    AHB-Lite slave select
``haddr``        in    8      hclk    byte address, bits 1:0 ignored
``htrans``       in    2      hclk    transfer type
``hwrite``       in    1      hclk    write
``hsize``        in    3      hclk    ignored, every access is a word access
``hburst``       in    3      hclk    ignored, every beat is a single transfer
``hprot``        in    4      hclk    ignored
``hwdata``       in    32     hclk    write data
``hready``       in    1      hclk    bus ready
``hreadyout``    out   1      hclk    slave ready
``hrdata``       out   32     hclk    read data
``hresp``        out   1      hclk    0 OKAY, 1 ERROR
``scan_en``      in    1              scan enable, also the clock-gate test enable
``scan_in``      in    17             chains 0 to 15 in the core domain, chain 16 in the fabric domain
``scan_out``     out   17             chain outputs
===============  ====  =====  ======  ==============================================================

A transfer happens at a ``clk`` edge at which valid and ready are both high. A sender may change or withdraw a
beat that has not been taken. ``out_data``, ``out_flow``,
``out_beat`` and ``out_mask`` come from registers and hold while ``out_valid`` is high and ``out_ready`` is low.

Allreduce operation
-------------------

Before a flow is used, you write its group size and then set its enable bit. A flow of group size G (2, 4 or
8) uses ranks 0 to G-1. For every beat index b that a message uses, each rank sends one contribution beat
tagged (flow, rank, b). There is no message-length field, and each beat index is reduced on its own.

When all G contributions of (flow, b) have been accepted, the block sends one result beat tagged
(flow, b) with ``out_mask`` = (1 << G) - 1. Element e of the result is the sum of element e over the ranks,
added in this fixed order:

=========  ===================================================
G          Sum
=========  ===================================================
2          x0 + x1
4          (x0 + x1) + (x3 + x2)
8          ((x0 + x1) + (x3 + x2)) + ((x6 + x7) + (x5 + x4))
=========  ===================================================

Here xr is element e of rank r's contribution. Each add rounds to nearest even. Subnormal inputs and results
are flushed to zero with their sign kept. Any NaN input, or infinities of opposite sign, give 0x7FC00000.
Overflow gives infinity with the sign of the result. An exact zero from operands of opposite sign is +0, and
-0 + -0 is -0. The add is commutative bit for bit under these rules, so the order of the two operands inside
each bracket does not change the result.

The order of result beats on ``out_*`` is free. Beats of one flow can leave in any beat order, and each
carries its flow and beat.

Rules for the sender
~~~~~~~~~~~~~~~~~~~~

A rank must not send its next contribution for a (flow, beat) until it has received that beat's result. The
accepted bits of (flow, beat) are released by the ``out_*`` transfer of its result at edge T, unless the flow has
been cleared since the result's last contribution was accepted (*Requests that meet*). A contribution
for that (flow, beat) captured at T or earlier is checked against the old bits, and one captured at T+1 or
later against cleared bits.

Beat check and drops
~~~~~~~~~~~~~~~~~~~~

Each beat taken on ``in_*`` is checked in this order, and the first rule that applies decides.

=====  ========================================================  =======================  ================
Order  Condition                                                 Outcome                  Counter
=====  ========================================================  =======================  ================
1      flow disabled or clearing                                 dropped                  DROP_DISABLED
2      rank >= G                                                 dropped                  DROP_RANK
3      accepted bit of (flow, rank, beat) already set            dropped                  DROP_DUPLICATE
4      none of the above                                         accepted, bit set        none
=====  ========================================================  =======================  ================

A duplicate never replaces the first copy, even when the first copy still waits to be written. The result
uses the first accepted contribution of each rank.

Issue order
~~~~~~~~~~~

A receiver must accept result beats in any order. The order that the block produces follows from its issue
rule, which you can see at the ports in the cases below. The block starts at most one node a cycle, and at
``LANES = 4`` never in two cycles in a row. When nodes of several flows can start in the same cycle, the first
flow after the one that started the last node goes first, counting up and wrapping from 15 to 0. After a core
reset flow 0 goes first. Final results leave on ``out_*`` in the order in which their nodes started, and the
egress holds five of them (the ``out_*`` register and four FIFO entries).

The table gives what you see for 2-rank flows with ``out_ready`` high, where a pair is the contributions of
ranks 0 and 1 to one (flow, beat) sent back to back, and c is the edge that takes its second contribution.

=======================================================  ==========================================================
Case                                                     Result beats on ``out_*``
=======================================================  ==========================================================
one pair while no other node can start, whichever flow   taken at c+11, or c+12 at ``LANES = 4``
started the last node
two pairs of one flow back to back, on two beats of the  12 and 11 edges after the c of their own pairs, because
same parity                                              the first waits one cycle for the second's last write,
                                                         or 13 and 13 at ``LANES = 4``
two pairs of one flow back to back, on beats of          11 and 11 edges after the c of their own pairs, or 12 and
opposite parity                                          12 at ``LANES = 4``
pairs of all 16 flows back to back after a core reset,   in flow order from flow 0, one beat of each flow a turn,
every beat with beat[0] equal to flow[0]                 because the writes of the burst hold every node until it
                                                         ends
pairs of several flows sent while ``out_ready`` is low,  after the first five, which fill the egress, in round
``out_ready`` raised once all are taken                  robin from the flow after that of the fifth, one beat
                                                         of each flow that still has one waiting a turn
=======================================================  ==========================================================

The order of the beats within one flow is free in every case.

Registers
---------

The registers are 32-bit words at ``haddr[7:2]`` and live in the core domain. Any ``hsize`` is taken as a word
access. Bits not listed read 0.

======  ===============  =======  ==========  ====================================================
Offset  Name             Access   Reset       Bits
======  ===============  =======  ==========  ====================================================
0x00    FLOW_ENABLE      RW       0           [15:0] one bit a flow
0x04    GROUP_SIZE       RW       0xAAAAAAAA  [2f+1:2f] flow f: 0 = 2 ranks, 1 = 4 ranks,
                                              2 = 8 ranks, 3 = 8 ranks (reserved, reads back 3)
0x08    FLOW_CLEARING    RO       0           [15:0] flow is being cleared after its enable fell
0x0C    FLOW_BUSY        RO       0           [15:0] flow holds an accepted contribution whose
                                              result has not left on ``out_*``
0x10    DROP_DISABLED    WC       0           [15:0] beats dropped at check 1, saturating
0x14    DROP_RANK        WC       0           [15:0] beats dropped at check 2, saturating
0x18    DROP_DUPLICATE   WC       0           [15:0] beats dropped at check 3, saturating
0x1C    OCCUPANCY        RO       0           [10:0] contributions held (0 to 1024),
                                              [20:16] ingress queue entries of both sides
                                              (0 to 20), [26:24] result FIFO entries (0 to 4)
0x20    RESULTS          WC       0           [31:0] result beats sent on ``out_*``, wraps
0x24    REVISION         RO       0x00000103  [15:8] major release (1), [7:0] minor release (3)
======  ===============  =======  ==========  ====================================================

WC (write clears) means that a write sets the register to 0, whatever the data, and a read returns its value.
The drop counters stop at 0xFFFF. RESULTS wraps from 0xFFFFFFFF to 0. Words 0x28 to 0xFC read 0 and ignore
writes with OKAY, and so do writes to the read-only registers.

REVISION is added by the metal-only ECO of release 1.3 (configuration ``are_eco``). The base layout of release
1.3, the 1.1875 GHz speed grade (configuration ``are_fast``) and the earlier releases have no REVISION, so word
0x24 reads 0 there like the words above it.

FLOW_BUSY and OCCUPANCY[10:0] follow the contribution count of each flow, which takes an accepted beat one
cycle after its tag check. A beat taken on ``in_*`` at ``clk`` edge c is counted in FLOW_BUSY from edge c+2
and in OCCUPANCY[10:0] from edge c+3. A result taken on ``out_*`` at edge T removes the G contributions of its
(flow, beat) from FLOW_BUSY at T+1 and from OCCUPANCY[10:0] at T+2. OCCUPANCY[20:16] and [26:24] show the
queue and FIFO levels in the cycle of the access. A beat taken at edge c and dropped is counted in its drop
counter from edge c+2, and a result taken on ``out_*`` at edge T is counted in RESULTS from edge T+1.

Transfers
~~~~~~~~~

Every register access crosses to the core and back. The address phase is taken when ``hsel``, ``htrans[1]``
and ``hready`` are high in a cycle in which ``hreadyout`` is high. SEQ is taken as a single transfer, and IDLE
and BUSY are ignored. At the first ``hclk`` edge of the data phase the write data is registered and the
request rises, once the acknowledge of the previous request has fallen. The core performs the access in one
``clk`` cycle and acknowledges it, and the synchronized acknowledge ends the data phase with OKAY.

================================================  ==============================
Clocks                                            Wait states of one transfer
================================================  ==============================
``clk`` 941 ps, ``hclk`` 4.0 ns                   4, or 5 when the acknowledge
                                                  synchronizer resolves late
right behind another transfer                     5, or 6 when a synchronizer
                                                  resolves late
================================================  ==============================

A transfer right behind another has its address phase taken in the last data-phase cycle of the first. Its
request rises one ``hclk`` cycle later than alone, once the old acknowledge has fallen. An ERROR response takes
the two cycles of AHB-Lite.

Requests that meet
------------------

=====================================================  ===============================================
Requests                                               Outcome
=====================================================  ===============================================
counter write and a count event in the same core       the write clears first, then the event counts,
cycle                                                  so the counter reads 1
read and a count event or write in the same core       the read returns the value before both
cycle
GROUP_SIZE write                                       only the fields of flows whose FLOW_ENABLE and
                                                       FLOW_CLEARING bits are both 0 in the access
                                                       cycle change, the others keep their value
duplicate beat, also while the first copy waits        dropped and counted in DROP_DUPLICATE
contribution captured at the edge of its beat's        duplicate if its rank's bit was set, because
result transfer                                        the bits clear one edge later
beat for a flow whose enable falls                     dropped and counted in DROP_DISABLED when
                                                       captured at the ``clk`` edge that ends the
                                                       write's access cycle, or later
write of 1 to the enable of a clearing flow            remembered, FLOW_ENABLE reads 1, and the flow
                                                       takes beats from the cycle after clearing ends
result beats of different (flow, beat)                 leave in any order
result of a flow that has been cleared since its       leaves with its own round's data and
contributions were accepted                            ``out_mask``, counts in RESULTS, and releases
                                                       nothing, so FLOW_BUSY and OCCUPANCY keep the
                                                       new round's contributions
=====================================================  ===============================================

Because a flow's group size can change only while the flow is disabled and not clearing, you write
GROUP_SIZE first and FLOW_ENABLE after it.

Disabling a flow
~~~~~~~~~~~~~~~~

Writing 0 to the enable bit of an enabled flow starts clearing, and FLOW_CLEARING shows it. While the flow is
clearing its beats are dropped, no new node of it issues, and nodes already issued complete, so a final
result already on its way still leaves on ``out_*``. Contributions of the flow that wait to be written are
written but not used. When none of its nodes and none of its queued contributions remain, the flow's
accepted and partial state is cleared and FLOW_CLEARING falls. This takes at most 32 core cycles after the
enable falls, not counting a final result that waits at egress, which is not waited for. Poll FLOW_CLEARING until it
reads 0 before you change the group size or enable the flow again.

Resets
------

The two domains have their own resets, and a reset of one domain alone leaves the other running. No port
accepts a transfer while the logic behind it is in reset.

===========  ====================  ==========================
Reset        Minimum length        Deassertion
===========  ====================  ==========================
``rst_n``    8 ``clk`` cycles      at any time
``hresetn``  4 ``hclk`` cycles     synchronous to ``hclk``
===========  ====================  ==========================

The synchronized core reset is high from the second ``clk`` edge after ``rst_n`` falls to the second edge after
it rises, or one edge later when its first stage resolves late. The synchronizer therefore needs up to 3
cycles to pass ``rst_n`` low, and every core register, including those behind clock gates, then needs one edge
of the synchronized reset. That is 4 cycles, and the specified 8 leave the rest as margin. The crossing needs no more, because
the core answers every request that its reset meets.

The fabric reset must keep the request low until the core has seen it fall and the fabric has seen the
acknowledge fall, or a late acknowledge of an old request could be taken for a new one. That takes at most
3 ``clk`` and 2 ``hclk`` periods, 10.8 ns, which is less than 3 ``hclk`` cycles, and the fourth cycle is
margin. This holds for any ``clk`` period up to 2.6 ns.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears every flow, contribution, partial sum, queued beat, result and counter, and the
registers return to their reset values.

======================================  ====================================================
Edge at which the port is sampled,      Core ports
counted from the change of ``rst_n``
======================================  ====================================================
1st and 2nd ``clk`` edge after          ``in_ready`` and ``out_valid`` as before. A beat
``rst_n`` falls                         taken on ``in_*`` is lost. A result taken on
                                        ``out_*`` is a complete, correct result.
3rd edge after ``rst_n`` falls, until   ``in_ready`` and ``out_valid`` are 0, so no beat is
``in_ready`` rises                      taken and no result leaves
4th edge after ``rst_n`` falls, until   ``out_flow``, ``out_beat`` and ``out_mask`` are 0
the reset ends
1st to 3rd edge after ``rst_n`` rises   ``in_ready`` is 0
4th edge after ``rst_n`` rises          ``in_ready`` is 1
======================================  ====================================================

Because ``rst_n`` is asynchronous, each of these edges can be one later when the synchronizer resolves late.
``in_ready`` and ``out_valid`` are gated by the synchronized reset, so they fall as it rises and are sampled 0
at the first edge that resets the logic behind them. A beat offered in the first cycle after ``rst_n`` rises waits
for ``in_ready`` and is then taken normally. Results that had not left by the reset are lost.

An AHB-Lite transfer whose address phase comes while the fabric sees the core in reset gets an ERROR
response at once and does not cross. The fabric sees the core through a ready flag (a register of the
synchronized reset, then a two-flop synchronizer to ``hclk``). After ``rst_n`` rises, address phases get ERROR
until the flag has crossed, at most 4 ``hclk`` cycles. A transfer that is already crossing when the core reset
comes ends as follows.

=========================================================  ===========================  ===========================
Step of the transfer while the synchronized reset is high  Read                         Write
=========================================================  ===========================  ===========================
address phase while the fabric sees the core in reset      ERROR, nothing crosses       ERROR, not performed
request up, the core sees it during its reset              ERROR                        ERROR, not performed
request up, the reset ends before the core sees it         OKAY, value after reset      OKAY, performed after the
                                                                                        reset, value kept
access done before the reset rose                          OKAY, value before reset     OKAY, then reset to the
                                                                                        reset value
request already low                                        complete                     complete
=========================================================  ===========================  ===========================

Every request is answered exactly once and never performed twice.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset clears the AHB-Lite slave. While ``hresetn`` is low ``hreadyout`` is 1, ``hresp`` is OKAY and
``hrdata`` is 0. The core and its traffic go on. The address phase in the first ``hclk`` cycle after
``hresetn`` rises is taken, and its request waits until any old acknowledge has fallen.

================================================================  ============================================
Step of the transfer at the first edge with ``hresetn`` low       Outcome
================================================================  ============================================
address phase, or a data-phase edge before the request has risen  abandoned, not performed
request up, waiting for the acknowledge                           performed once by the core, response dropped
request already low                                               none
================================================================  ============================================

Both resets
~~~~~~~~~~~

With both resets together, a write in flight is never seen afterwards, since the core registers return to
their reset values. Transfers whose address phase comes after ``hresetn`` has risen and the core's ready flag
has crossed (at most 4 ``hclk`` cycles after ``rst_n`` rises) work, and earlier ones after ``hresetn`` has risen
get ERROR as after a core reset alone. The outcome of a transfer is that of the two tables combined.

Scan
----

In mode ``shift`` both clocks run at 10 ns, in phase. ``scan_en`` is 1 while the chains shift and 0 at each
capture edge, which also runs at 10 ns. It may change from the ``clk`` edge up to 3.0 ns (30% of the shift
period) after it, counted from the mean ``clk`` arrival at the registers as every port budget is. The timing
models and stand-alone constraints of mode ``shift`` state this, with setup and hold into the registers of both
clocks, and hold is timed with ``scan_en`` changing at the edge. In functional operation ``scan_en`` must stay 0, because it is also the test
enable of every clock gate. Chains 0 to 15 hold the core flops and
chain 16 the fabric flops. Each scan flop drives the next from its inverted output, so every stage of a chain
inverts.
