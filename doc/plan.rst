Bitterroot ARE specification
============================

The allreduce engine (ARE) reduces short FP32 messages among the eight endpoint ports of one switch group, so
that they never cross the network. Contributions arrive from the crossbar as 256-bit beats, wait in slot
memory, and are summed pairwise in recursive-doubling order by an adder array of eight FP32 lanes. Each final
sum beat leaves once toward the port-buffer row, with a rank mask that the crossbar uses to multicast it.

The block is one flat hard macro in the ASAP7 kit with eight ``fakeram_256x128`` SRAMs. It is closed at
1.0625 GHz at the SS corner (0.63 V, 100 C). Because there is one level only, the block's own timing is its
flat timing. What you see at the ports and registers is specified in *Bitterroot ARE interface*.

Units
-----

============================  =========  ===========================================================
Module                        Domain     Function
============================  =========  ===========================================================
``are``                       both       top level, clock gates, reset synchronizer
``are_ingress``               core       ingress register at the pins, tag check, ``in_ready``
``are_tracker``               core       accepted and stored bits, node state, four candidates a flow,
                                         contribution counts, flow clearing
``are_issue``                 core       round robin over 16 flows, bank port schedule, one ingress
                                         write queue a side, egress credits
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
value held on the west side. This swaps a and b against the lower-rank-first order for n1, n2 and n3, which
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
therefore do one read and one write, on different banks. A node's result is written to the slot that the
table gives, whose old content was read by the same node several cycles earlier.

Pipeline
--------

Edges are counted from the issue register at edge I. A bank access commanded at edge X passes the bank-side
registers at X+1 and uses its SRAM at X+2.

==============  ====================================================================
Edge            Event
==============  ====================================================================
I               issue register, read commands
I+1             bank-side address and control registers, node issued in the tracker
I+2             SRAM read, node done in the tracker
I+3             operand registers at the adder
I+4, I+5        adder stages
I+6             result register, node marked in bank in the tracker
I+7 to I+9      result history, ages 1 to 3
I+7             write command of a non-final result, which lands at I+9
I+7             final result into the ``out_*`` register or the result FIFO
==============  ====================================================================

At ``LANES = 4`` the adder takes each node in two halves, the result register is at I+7, every later edge moves
by one, and no node issues in the cycle after an issue.

Forwarding and cancellation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A consumer issued d cycles after its producer takes that operand from the result register (d = 4) or from the
history (d = 5 to 7). From d = 8 on it reads the bank, because its read uses the SRAM at I+10, after the write
landed at I+9. The history is therefore 3 deep. A producer's write is cancelled when its consumer issues with
d of 5 or less. For d = 6 and 7 the write still happens, although the consumer does not need it, because the
write command is decided and registered one edge ahead. Result writes take their data from history age 1.

At ``LANES = 4`` every distance grows by one. A consumer can issue 5 cycles after its producer, takes the operand
from the result register at d = 5 or from the history at d = 6 to 8, and reads the bank from d = 9. A write is
cancelled for d of 6 or less, and a result write is commanded at I+8 and lands at I+10.

Tracker and candidates
----------------------

For each (flow, beat) the tracker keeps 8 accepted bits, 8 stored bits and the state of each node (idle,
issued, done, in bank). The accepted bit is set at the edge that ends a passing tag check, and the duplicate
check uses it. The stored bit is set at the command edge of the contribution's direct write. For a queued
contribution it is set at the first command edge X at which the entry was the head of its queue before X and no
result write is commanded on its side at X. That is the edge of its write or of its first wait (see the bank
port schedule). Readiness uses the stored bit. A step-0 node is ready when both its ranks are stored and it is idle. n4 is ready when n0 and n1 are done,
n5 when n2 and n3 are done, and n6 when n4 and n5 are done. Nodes outside the flow's group are never ready,
and neither is the node in the issue register.

Each flow has a scan start, the beat after the last beat released (beat 0 after reset and after clearing).
From it the tracker scans the beats of each parity (p, p+2, p+4, p+6, wrapping) and registers four
candidates a flow:

=========  ====================================================================================
Candidate  Node
=========  ====================================================================================
0          even beats, first ready node (earliest beat from the scan start, highest node in it)
1          odd beats, first ready node
2          even beats, last ready node (latest beat, lowest node), if it differs from candidate 0
3          odd beats, last ready node, if it differs from candidate 1
=========  ====================================================================================

Because h = f[0] ^ b[0], the two parities of one flow use different banks, so a conflict on one bank leaves a
candidate on the other. Taking the candidates from the oldest unreleased beat keeps a round's late beats ahead
of the next round's early ones, and a rank that waits for its result is released sooner. A node whose inputs
were set at edge t can issue at t+2. A contribution captured at edge c is written at c+1 at the earliest, and
its node can issue at c+3, and a dependent node can issue 4 cycles after the later of its producers.

Each candidate carries its beat, node, final flag and read flags. A step-0 node reads both sides, and a step-1
or step-2 operand is read from the bank only when its producer is in the bank, else it is forwarded.

Issue and the bank port schedule
--------------------------------

At most one node issues a cycle, chosen in one cycle from the registered candidates. A candidate is eligible
when its flow is enabled (registered) and not clearing, it is not the node in the issue register, a final node
has an egress credit, no bank that it reads is written at the same command edge, and no bank that it reads is
held by a queue head of its own flow (below). Within a flow the first
eligible candidate in the order 0, 1, 2, 3 is taken. Among flows the choice is round robin, starting after
the flow that issued last (flow 0 first after reset).

Each side serves one write at every command edge, in this order:

#. the result write of the node issued 7 edges earlier, unless it was final or cancelled,
#. else the head of the side's ingress write queue, unless it waits (below),
#. else, while the queue is empty, the accepted beat in the ingress register, which writes directly. A beat
   that cannot write directly joins the queue.

Every one of these writes goes ahead of a node read of the same bank, so the node waits. A beat in the ingress
register that would write directly holds its bank in the same way, even when the tag check then drops it. A
node reads one bank on each side, and only for operands that are not forwarded.

The one exception is a queue head with no other entry behind it (``QUEUE_WAIT`` = 1 entry in the queue). Such a
head holds its bank only against the nodes of its own flow. A node of another flow can be issued although it
reads that bank, and the head then waits and writes at a later edge. A queue head whose stored bit is set holds
its bank against its own flow until it writes, also at edges at which a result write takes its side. Only a head
that has waited is in that state, since any other head writes at the edge that sets its bit. A queue with two
entries or more writes its head ahead of every node read, as before.

Both limits are deliberate. Letting the head wait for a node of its own flow would delay the node that needs the
head's contribution, and in the model this gives a latency of 23 cycles in the 1,000 random orders with gaps of
the latency table. One entry is enough: the random order reaches 64.00 cycles per allreduce in the model with a
limit of 1, 2, 4 or 8 entries, and the ``in_ready`` walk must count no departure from any level up to the limit,
so a larger limit only lowers ``in_ready`` sooner. A head decides whether to wait from the node that the issue
logic picks in the same cycle, so the wait ends the issue path. Its stored bit does not depend on the wait, which
keeps the tracker's stored bits off that path.

Ingress queues and ``in_ready``
-------------------------------

Each side has an ingress write queue of 10 entries. ``in_ready`` comes from a register of its own, and the
core reads an identical copy. It is 1 in the next cycle when, for both sides, a walk over the next three edges
never finds the queue level plus an arrival above 10. The arrivals are the beat in the ingress register (if
it belongs to that side), then one for the present ``in_ready``, then one. At each edge with no result write
on the side, from the nodes already issued, the level drops by one if it is above one, or if it is zero and a
beat arrives. A head alone in its queue may wait, so the walk counts no departure from a level of one.
Cancellations are ignored. The walk covers every beat that can still be captured before the source sees
``in_ready`` low, so no queue overflows. The RTL asserts this.

Egress credits
--------------

A final node takes an egress credit at issue, and the count drops one edge later. Until then the final node in
the issue register holds one of the credits that the count still shows, so the next final node is eligible only
while the count is 2 or more. Its result enters the ``out_*`` register at I+7 when the FIFO is empty and the
register is free, and otherwise the FIFO. It can leave at I+8, and the credit returns to the count one edge after
the transfer, at I+9, so a node issued at I+10 can take it again. One credit therefore carries one result every
10 cycles. A 2-rank flow at full ingress makes a final node every 2 cycles, which needs 10 / 2 = 5 credits. The
egress holds 4 FIFO entries and the ``out_*`` register, so there are 5 credits. At ``LANES = 4`` the loop is 11
cycles, so 2-rank flows at full ingress get one result every 2.2 cycles.

Release and clearing
--------------------

The edge T at which a result transfers on ``out_*`` is latched. At T+1 the tracker clears the accepted bits,
stored bits and node state of that (flow, beat), subtracts G from the flow's contribution count, and moves the
flow's scan start to the next beat. A beat captured at T or earlier is checked against the old bits. A
release is ignored when its flow has been cleared since the node issued. One edge after clearing ends, every
result of the flow in the egress FIFO, in the ``out_*`` register or leaving at that edge is marked stale, also
one that moves from the FIFO into the ``out_*`` register at that edge. A stale result releases nothing when it
leaves, however many clearings it has waited through. A result that leaves at the edge at which clearing ends is
not marked, and the tracker ignores its release because it ignores every release of the flow one edge after
clearing ends. A release that comes at the edge at which clearing ends is overridden by the clearing. RESULTS
counts stale results too, and their egress credits return as usual.

When a flow's enable falls, the tracker sees it one edge later and the flow enters clearing. Its beats are
dropped, no new node of it issues, nodes already issued complete, and queued beats of the flow are written but
not marked stored. Once no node of the flow is between ages 0 and 9 and no entry of the flow is in a queue,
all its state clears in one edge, and clearing ends.

Latency
-------

The latency limit is the requirements' 24 cycles, from the edge that captures the last contribution of an
8-rank, 1-beat flow to the first edge at which ``out_valid`` and ``out_ready`` are both high, with no other
traffic. The plan aims at 2 cycles of margin, so that every arrival order finishes within 22. Back to back
every order takes 21, but a few orders with gaps take 23 (below), so the margin that holds is one cycle.

In a 1-beat flow every slot has the same h, so each arriving beat writes the bank that every node reads on
its side. Because writes go ahead of node reads, no node issues while beats arrive back to back, and after the
last beat the nodes issue at the same edges in every order. Only the order of the step-0 nodes depends on the
rank of the last beat. With the last contribution captured at e0:

============  ====================================================================
Edge          Event
============  ====================================================================
e0            last contribution captured in the ingress register
e0+1          its write commanded, the burst of writes ends
e0+2 to e0+5  the four step-0 nodes issue, one a cycle, with n1 last
e0+7, e0+8    n5 issues, 4 cycles after the later of n2 and n3
e0+9          n4 issues (4 cycles after n1), both operands forwarded
e0+13         n6 issues
e0+19         final sum in the result register
e0+20         ``out_*`` register, ``out_valid`` high
e0+21         result taken
============  ====================================================================

Gaps between the beats let step-0 nodes issue during the arrival, and their result writes can then hold a
bank that a later node needs. That costs one cycle in most such orders and two in a few. In the order 3 7 5 2 6 4
1 0 with gaps of 0 4 0 0 0 0 3 0 before the beats, n5 is taken before n0 because a candidate names the highest
ready node, the result writes of n3 and n1 then hold n0 for two cycles, and n5's write holds n4's bank read.

Table: latency, from ``python3 model/are_model.py --report`` and ``make sim-latency``

================================================================  ==============================
Case                                                              Cycles
================================================================  ==============================
all 40,320 orders back to back (model)                            21 in every order
1,000 random orders with gaps of 0 to 9 cycles (model)            22 at most (2 3 5 0 6 4 1 7,
                                                                  gaps 5 3 0 0 1 1 0 0)
50,000 random orders with gaps of 0 to 9 cycles (model)           23 in 7 orders (first 2 4 1 6 3
                                                                  7 5 0, gaps 7 3 4 0 8 1 0 4)
order 3 7 5 2 6 4 1 0, gaps 0 4 0 0 0 0 3 0 (model)               23
ranks 0 to 6 stored 30 cycles before rank 7 (model)               19
testbench run ``latency``, back to back and with gaps             21 at most
testbench run ``latency`` at ``LANES = 4``                        27 at most back to back;
                                                                  orders with gaps are not
                                                                  bounded at 4 lanes
================================================================  ==============================

The requirements' limit of 24 is met in every case, with one cycle to spare in the worst. The margin of 22 holds
back to back and in the first 1,000 random orders, but not in 7 of 50,000 (review row QW-1). Release 1.1's
schedule gives the same 23 cycles in those orders. An added adder stage or read stage costs 3 cycles, one for
each of the three dependent nodes, and would break the requirements' 24 in the worst order.

Throughput
----------

An 8-rank, 8-beat allreduce takes 64 ingress beats and 56 nodes (32 + 16 + 8). At one beat a cycle ingress
needs 64 cycles, which is the requirements' limit, and the nodes need 56 of them. Each side takes 32 ingress
writes and up to 24 result writes per allreduce, and serves up to 56 reads. With no write cancelled and no
operand forwarded both buses of a side would be 56 / 64 = 87.5% busy. Forwarding and cancelled writes bring
this down to between 64% and 74% in the sustained order.

The sustained order is that of the crossbar, which serves the eight ports in turn: cycle t carries the next
beat of rank t mod 8, and each rank sends its messages flow after flow, beats 0 to 7 within a message. When the
sender's rule holds the rank whose turn it is, the crossbar waits for that rank. With one flow this is
beat-major order.

Cycles per allreduce are measured in steady state, where the ingress and the completions keep the same rate.
Queued and arriving beats write ahead of node reads, except a lone queue head against another flow's node, so
the ingress can run at one beat a cycle while the backlog of nodes grows. In a longer run the sender's rule (a rank sends the next round of a beat only after that beat's
result) then holds the ingress to the completion rate, so the sustained rate is the completion rate. The model
and the testbench therefore count the contributions held (beats taken less 8 per result beat) at every result,
take the longest window in the second half of the results with as many held at both ends, and report the slower
of the ingress and completion rates over it. A window shorter than a quarter of the results means that the
backlog has not settled, and the run fails.

Table: steady figures of the cycle model, ``python3 model/are_model.py --report``, with ``out_ready`` high
and one beat offered a cycle. Every result beat was compared with the FP32 reduction.

=======================================  =========  ======  =======  =========  =========  =========
Workload                                 Cycles     Bank    Result   Writes     Operands   Queue
                                         per        reads   writes   cancelled  forwarded  peak
                                         allreduce                                         a side
=======================================  =========  ======  =======  =========  =========  =========
1 flow, beat-major                       64.00      79.7    27.3     20.7       32.3       1
16 flows, ports in turn                  64.00      83.1    29.6     18.4       28.9       3
16 flows, two messages open, ranks at    64.00      87.8    31.1     16.9       24.2       8
random
16 flows in turn, beat-major             68.44      109.5   48.0     0.0        2.5        10
16 flows in turn, rank-major             64.07      97.8    42.2     5.8        14.2       10
1 flow, rank-major                       88.00      88.0    24.0     24.0       24.0       8
=======================================  =========  ======  =======  =========  =========  =========

Reads, writes and operands are counted per allreduce. The first two rows are the sustained order and are held
to 64 cycles, and in both the ingress and the completions run at exactly 64.00. The third is the order of the
testbench's ``workload_random`` run, which also reaches 64.00. Two messages of consecutive flows are open. The
64 beats of each are put in an order when it opens, each beat from a rank drawn uniformly among those with
beats left, and each rank's beats in order 0 to 7. Each cycle offers the older message's next beat if the
sender's rule allows it, else the newer message's. The 64.00 holds for that order.

The random order needs the queue head's wait of the bank port schedule. Under release 1.1's schedule
(``--wait-for none --queue-depth 14``) that order takes 64.52 cycles per allreduce over 640 allreduces and 64.81
over 2,560, because its backlog keeps growing. Under that schedule its pairs complete later and further apart than in the
sustained order, so fewer partial sums are forwarded (16.1 against 28.0 per allreduce) and fewer result writes
are cancelled (7.0 against 19.0), by the model's ``--diagnose``. Each allreduce then needs
about 12 more bank reads and 12 more result writes, and because every write went ahead of node reads, the nodes
waited. In 6.7 of the 8.8 cycles per allreduce in which no node issued, a candidate was held by nothing but a
queue write (2.8 in the sustained order). With the wait, a node of another flow reads first
and the head writes a cycle later, so more partial sums are forwarded and more writes cancelled, and the backlog
settles. The run record *Random-order throughput* has the diagnosis and each schedule that was tried.

The cost falls on "16 flows in turn", which is not the sustained workload and is not held to the limit. Every flow
offers its next beat in turn, so 16 to 128 beats in a row go to one side. Beat-major it takes 68.44 cycles per
allreduce over the report's 128 allreduces with the wait and 10-entry queues and settles at 68.50, and it settles at
67.50 with the wait and 14 entries. Release 1.1's schedule gave 64.09 over 128 allreduces, but its backlog was still
growing, and 65.28 over 768. In that order the issue goes round the 16 flows, so a consumer issues about 16 cycles
after its producer and almost no operand is forwarded. One flow in rank-major order cannot reach 64 cycles in any
design. A rank may not send the next round of a beat until it has received that beat's result, and rank 7's beat 0
is the 57th beat of a round, so the sender waits.

The testbench measures 64.00 cycles per allreduce in its ``workload`` run (the sustained order, ports in turn)
and 64.00 in its ``workload_random`` run (``make sim``, seed 1), against 64.80 at release 1.1. At ``LANES = 4`` a
flow needs 2 x 56 = 112 cycles, and the ``workload`` run measures 112.58.

Bank and bus use
~~~~~~~~~~~~~~~~

Table: bus and bank use in the sustained order, 16 flows, ``python3 model/are_model.py --report``

=============  ==========  ===========
Side           Read bus    Write bus
=============  ==========  ===========
west           64.3%       72.5%
east           65.1%       73.3%
=============  ==========  ===========

The banks are 67.6%, 69.2%, 69.4% and 69.1% busy (banks 0 to 3). The write bus of a side carries 32 ingress
writes and about 14.8 result writes per allreduce, (32 + 14.8) / 64 = 73%, which leaves about 17 free cycles
per allreduce for a queue to drain.

Queue depths
~~~~~~~~~~~~

In the sustained order a queue holds at most 3 entries, and the model reaches 64 cycles with 4 entries a side.
The random rank order of the testbench's ``workload_random`` run sends runs of beats to one side. Under release
1.1's schedule the model put its peak at 12 entries, and with 7 entries a side ``in_ready`` fell in 16 cycles of
the testbench's run, so the queues were 14 entries a side. With the head's wait that order drains sooner. Over
the model's seeds 1 to 7 it peaks at 7 to 9 entries a side, and with 10 entries ``in_ready`` never falls in it,
in the model or in the testbench's run. The queues are therefore 10 entries a side, which takes back
2 x 4 x 266 = 2,128 flops (data, flow, rank and beat). The order of 16 flows in turn, beat-major, needs 15 entries
a side. The model takes 68.50 cycles per allreduce in it at 10 and 12 entries, 67.50 at 14, and 64.00 from 15
on except for 64.06 at 17 (run record *Queue depth in the beat-major order of 16 flows (model)*). While the flows
run in step, each side receives runs of 16 and 32 beats, no result write is cancelled, that side's queue fills,
and ``in_ready`` holds every flow at once, which keeps them in step. The specification's throughput is measured
by the sustained workload and not by this order, so the depth stays at 10, and a sender that offers this order
gets 68.50 cycles per allreduce. The even-flow run of the model, which loads one bank of each side with
``out_ready`` low for 200 of every 400 cycles, fills a queue to 10 without overflow.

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

The table below compares the estimate of each path with its slack in placed timing at SS, with ideal clocks,
from the run record *First placed timing* (``make place``). The SRAM figures rest on its typical-only view and
are estimates.

============================================================================  ===================  ============
Path                                                                          Estimate             Placed slack
============================================================================  ===================  ============
SRAM read (218 ps clock-to-Q x 1.1), 200 um of wire, side and operand select  550 to 650 ps        +370 ps
``in_*`` pins to ingress register (425 ps outside the block)                  at most 380 ps       +372 ps
egress register to ``out_*`` pins (375 ps outside the block)                  short                +245 ps
operand registers to adder stage 1                                            a third of an add    +37.5 ps
adder stage 1 to stage 2                                                      a third of an add    +60.8 ps
adder stage 2 to the result register                                          a third of an add    +55.5 ps
============================================================================  ===================  ============

An ``in_*`` path leaves 941 - 425 - 28 - 38 = 450 ps before clock latency, where 38 ps is the setup time with
OCV, so the ingress register is placed at the pins. An ``out_*`` path leaves 941 - 375 - 28 - 124 = 414 ps
after the clock-to-Q time with OCV, and the egress register drives the pins directly.

The issue choice over 16 flows and the tracker's candidate logic are the longest core paths after the adder.
The direct write, the result write and the queue head's bank are decided one edge ahead, which shortens the
eligibility paths. Synthesis of the frozen RTL (``make synth``) meets 941 ps by its
layout estimate with 15 ps to spare, and its latest path runs from an operand register into the FP32 lane.

The 1.1875 GHz speed grade
--------------------------

The switch is also binned in a faster grade, with the core clock at 1.1875 GHz. The grade is the same RTL,
outline, macro places, pins and spare cells as the 1.0625 GHz grade, laid out again in its own build folder
(``make layout-fast``) and signed off as the level ``are_fast``. The metal-only ECO of release 1.3 is not part of
it, so the grade reads 0 at ``REVISION`` (0x24), as the 1.3 base does, while the 1.0625 GHz grade's ECO layout
reads 0x00000103 there (*Bitterroot ARE interface*).

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

The core period is 842 ps (1/1.1875 GHz is 842.1 ps, taken down to a whole ps), and the setup uncertainty is
3% of it, 25.3 ps. Hold uncertainty stays 8 ps, and the fabric clock (4.0 ns) and the shift clock (10 ns) do
not change. Both grades read the same constraint files. The core period and its setup uncertainty are set once,
in ``constraints/are_grade.sdc``, by the environment variable ``ARE_GRADE`` (``standard`` or ``fast``; unset
means ``standard``, and any other value stops the constraints with an error), and every bound of one core period
is taken from that period. The make variable ``GRADE`` sets it for a build, and the sign-off configuration of
``are_fast`` sets it for each mode. The shift mode keeps its own 10 ns clock and 300 ps setup uncertainty in both
grades, and only its crossing and reset bounds follow the core period. The hand-off views of each grade hold its
constraints written out with the values resolved. These are the ``rst_n`` bound and the four crossing groups,
in both modes, so the grade's crossings are held to 842 ps. The layout's own constraints close the crossings 60 ps
inside the bound (782 ps in the grade). The ``in_*``, ``out_*`` and AHB-Lite delays outside the block are the
same in ns in both grades.

Register to register
~~~~~~~~~~~~~~~~~~~~

With the flop overhead and the clock branch derate of *Timing budget at SS*, a stage has 640 ps of logic and
wire, 96 ps less than at 941 ps.

=======================================  ==========  ==========
Item                                     941 ps      842 ps
=======================================  ==========  ==========
clock period                             941         842
flop overhead with 5% OCV                -162        -162
setup uncertainty                        -28         -25.3
unshared clock branch derate             -15         -15
logic and wire per stage                 736         640
=======================================  ==========  ==========

In the 1.0625 GHz layout the adder stages, the issue and tracker logic and the counters of the register file end
about 31 ps from the clock edge, so timed at 842 ps they miss by 60 to 65 ps in RVT and LVT (flow timing of the
routed 1.0625 GHz layout, ``make path-classes PATHS_GRADE=fast``). An SLVT cell is 15 to 20%
faster than its LVT twin at SS, which covers that on the cones that need it. The routed grade ends at +31.7 ps
(adder stages), +33.9 ps (clock gate enables of the write queues) and +34.0 ps (issue) in flow timing at SS, and
the sign-off figures by mode and corner are in the README. No pipeline stage can be added instead: one more
adder or read stage costs 3 cycles, which takes the bench's 21 cycles to 24 and the model's worst order from 23 to
26 cycles, over the limit of 24. A grade that missed 842 ps would not be signed off, and the RTL would stay as it
is.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, and with 5% OCV on the whole latency (about
500 ps at SS) a port path also loses the difference between the late arrival at the reference register and
the early one at its own register, about 50 ps more than a register path. The table gives what the period leaves
inside the block.

=================================================  ==============================================  ======
Path                                               Budget                                          ps
=================================================  ==============================================  ======
``in_*`` to the ingress register                   842 - 425 - 25.3 - 38 (setup with OCV)          354
egress register to ``out_*``                       842 - 375 - 25.3 - 124 (clock-to-Q with OCV)    318
``out_ready`` to the egress registers              842 - 375 - 25.3 - 38 (setup with OCV)          404
``out_ready`` to the egress clock gates' enables   842 - 375 - 25.3 - 68 (gate setup) - 158        216
=================================================  ==============================================  ======

The first three also lose the OCV difference above. The binding ``out_*`` path is the last one. An egress entry's
clock gate is clocked from a leaf buffer of the register tree, so its clock arrives ahead of the reference
register, whose clock passes a gate and two more buffers. In the routed grade the gate's clock arrives at 383 ps
with the early derate and the reference register's at 542 ps with the late one, 158 ps apart, OCV included (180 ps
in the grade's first layout). With the gate's 63 ps setup time, 68 ps with OCV, the enable has 216 ps from the
``out_ready`` pin (194 ps in the first layout). Each gate is already copied
for each slice of 64 registers, and the copies are clocked from the leaf nets. In the 1.0625 GHz layout,
timed at 842 ps, these paths miss by up to 50 ps and the ``out_ready`` to ``fifo_count`` paths by 59 ps, because
that layout's ``out_ready`` cone is RVT and LVT with a hold buffer on it. In the grade, timing-driven repair at
842 ps builds the cone from the ``out_ready`` port buffer, two gates and a chain of four inverters in SLVT and one
LVT buffer (156 ps to the enable), and the gate enables pass with 64.4 ps and ``fifo_count`` with 68.8 ps (flow
timing of the routed grade with the slow corner alone, ``make path-classes GRADE=fast``). Their hold at FF is
part of the sign-off's hold check, with ``out_ready`` 0 ps after the clock outside. The 375 ps outside delay is kept.

Crossings and reset
~~~~~~~~~~~~~~~~~~~

Each crossing path is bounded to one core period, 842 ps, in both modes, as the payload must settle before the
synchronized request can sample it. ``rst_n`` is bounded to one core period as well. The 1.0625 GHz layout aims
its crossings at 881 ps, and its longest crossing path takes about 814 ps at SS, which would leave only 28 ps at
842 ps. The grade's layout aims at 782 ps, and its longest crossing path takes about 744 ps (flow timing, routed).

Vt policy
~~~~~~~~~

Synthesis maps the grade at SS with RVT, LVT and SLVT cells, and every timing repair of the layout may use all
three. Flops, clock gates, clock buffers, scan, spare cells and the trunk stay RVT, and hold repair takes the
RVT delay cells and buffers (all 659 hold buffers of the routed grade are RVT). Synthesis takes more SLVT than the
routed grade keeps, because it times with estimated wires and clocks, and the recovery takes back what the routed
slack allows. A synthesis with RVT and LVT alone, with SLVT barred in repair too, was the grade's attempt 0 and
missed 842 ps by 23.9 ps after routing (run record *Layouts of the 1.1875 GHz grade*). The Vt recovery on the routed database then swaps SLVT cells to LVT and, after that, LVT cells to
RVT, where a cell's own paths keep 40 ps of slack and the worst slack does not fall, with a margin of 35 ps for
each swapped cell (run record *Vt recovery margin*). Setup at SS and hold at SS and FF are timed after the swaps,
and the stage refuses a result that misses either or the Vt mix. The 1.0625 GHz grade places no SLVT cell, and
the recovery leaves it as before.

The layout's stages load the slow and the fast corner together, and a port budget's reference register is then
the one nearest the mean arrival at both corners, while sign-off loads one corner a session and takes the one
nearest the SS mean. In the grade's first layout the ``in_data`` paths read 30.1 ps in the flow, 10.5 ps with the
slow corner alone and 24.4 ps at sign-off. The routed setup repair of the grade therefore keeps 50 ps in hand,
against 30 ps in the 1.0625 GHz grade, and the worst port path then reads 35.3 ps with the slow corner alone.

In release 1.3 the 1.0625 GHz grade ends with 86.45% RVT, 13.55% LVT and no SLVT. The synthesis of the grade
takes 8,797 SLVT cells of 63,013 (14.0%), and the routed grade keeps 5,148 of 71,586 (7.2%) after the
recovery, far under the limit of 32%. The table gives the routed grade's SLVT cells by unit, each counted with the
first register group that its fan-out reaches (``make vt-mix`` on the grade's layout with the 50 ps repair
margin).
The eight adder lanes, 5,778 cells in *Size*, keep 774 of them.

=======================================  ==========
Unit                                     SLVT cells
=======================================  ==========
tracker state                            1,555
issue and bank schedule                  864
adder lanes                              774
candidates                               774
operand, result and history registers    315
bank registers and side multiplexers     300
write queues                             274
control                                  94
ingress register                         92
egress                                   80
output ports only                        26
total                                    5,148
=======================================  ==========

The routed grade is 81.53% RVT, 11.28% LVT and 7.19% SLVT by cell count. An SLVT cell leaks about 10 times its
LVT twin at TT, so the grade's cells leak several times what the 1.0625 GHz grade's do:

===========================  ====================  ====================
Leakage of the cells, mW     TT, before and after  SS, before and after
===========================  ====================  ====================
1.0625 GHz grade (1.3 base)  0.0216, 0.0171        0.2506, 0.2081
1.1875 GHz grade             0.0869, 0.0646        0.6286, 0.4845
===========================  ====================  ====================

Eight engines of the grade leak 0.52 mW at TT and 3.9 mW at SS after the recovery, against 0.14 mW and 1.7 mW for
the 1.0625 GHz grade, with the SRAMs' estimated 1.03 mW an engine on top in both. The requirements give no figure
for the switch's hot-idle envelope, so switch integration must hold these against it (*Bitterroot ARE integration
notes*).

Hold at FF
~~~~~~~~~~

SLVT cells are fastest at FF, so a short path built of them needs more delay there. Hold is repaired at FF
after the clock tree and on the routed database with the margins of the 1.0625 GHz grade, and the hold buffers
are limited to 2,500 as there.

Power grid at 5.6 mW per SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM's energy per access does not change, so at one access a cycle of 1.1875 GHz each macro draws 5.6 mW in
the IR analysis. The core's switching power grows with the clock as well, so the drop grows by about 12% from the
1.0625 GHz grade's 2.64% VDD and 2.56% VSS, to about 2.95% and 2.86%, under the 3% limit. The grade keeps the
grid of *Power grid*. The sign-off's IR analysis needs extracted wires and refuses a placed layout (``extraction
found no routed net``), so the grid was judged on the first routed layout, four minutes of flow after placement.
On the grade's first routed layout the sign-off's IR analysis measured 2.96% on VDD and
2.86% on VSS, both worst at an SRAM of bank 2 (431 um, 46 um), and on the final layout 2.957% and 2.857% at the
same point (``signoff run --only ir`` in the working build), so the drop map calls for no stronger M8 or M9
straps. The SRAMs draw most of the current there, and the margin to the limit is 0.04 points, so a change that
adds current near bank 2 must be measured again.

The dense outline
-----------------

The switch carries eight engines side by side between the crossbar and the port-buffer row, so each micrometre of
an engine's length is paid eight times along the crossbar. The dense outline is the same 1.0625 GHz design laid
out in a shorter outline of the same height, built in its own build folder (``make layout-dense``) and signed off
as the level ``are_dense``. It is release 1.2's RTL without change, the base of release 1.3, with the same
constraints and clocks, the same eight ``fakeram_256x128`` standing upright, the same pin sides and pin order,
and spare cells by the same rule. The metal-only ECO of release 1.3 and the 1.1875 GHz grade are not part of it,
so it reads 0 at ``REVISION`` (0x24). The other three levels keep their outline, settings and layouts.

The dense outline departs on purpose from the requirements' outline, which is fixed at RTL freeze at 54% starting
utilization and about 5:1. It is a derivative requested after the freeze, with limits of its own that equal the
base's except for the outline, whose die they cap at 37,710 um2, the 60% outline below. Its die is 4.2:1. The base
level keeps the requirements' outline.

Outline
~~~~~~~

The core height stays the macro height plus eight rows above and below it, 88.56 um, and the die 92.88 um. The
banks, their 16.2 um channels, the 2.16 um gaps between the banks of a side and the 20.034 um control strip keep
their widths, 223.07 um together, so all of the saved length comes out of the center.

The width follows from a starting utilization of release 1.2's synthesized netlist, the one that is laid out,
and not the frozen netlist of 14-entry queues that fixed the base's outline (on release 1.2's netlist the base's
outline is at 51.2%). Synthesis reports 20,182 um2 of cells and SRAMs, and each of its 15,766 flops grows by
0.0729 um2 as its scan twin, so the rule counts 21,331 um2. The core is 21,331 / (U x 88.56) um wide, rounded down
to a whole number of 0.054 um sites, and the die adds 2.16 um on each side. The floorplan script counts the cells
by their LEF outlines, which gives 21,560 um2 (1.1% more), so its log reads 0.6 to 0.7 points above U.

====================================  ====================  ==================  ==================  ==================
Figure                                Base                  60%                 62.5%               65%
====================================  ====================  ==================  ==================  ==================
utilization by the rule               51.2%                 60.0%               62.5%               65.0%
core width                            470.448 um            401.436 um          385.344 um          370.548 um
die                                   474.768 x 92.88 um    405.756 x 92.88 um  389.664 x 92.88 um  374.868 x 92.88 um
die area                              44,096.5 um2          37,686.6 um2        36,192.0 um2        34,817.7 um2
center width                          247.4 um              178.4 um            162.3 um            147.5 um
center cells, routed, in the trial    48%                   65%                 72%                 79%
pin spread (80% of the center)        197.9 um              142.7 um            129.8 um            118.0 um
south pins' pitch (273 pins)          0.72 um               0.52 um             0.48 um             0.43 um
M9 straps, VDD and VSS                43 and 44             37 and 37           36 and 36           34 and 34
spare clusters                        47                    38                  38                  35
====================================  ====================  ==================  ==================  ==================

The center holds the same tracker, issue unit, adder array, ingress and egress, about 10,300 um2 of the routed
cells in every outline (10,486 um2 in the base, whose center is 48% full). Each bank lies 34 to 50 um closer to the
middle of the center than in the base, so the SRAM read path, the address fan-out and the result write-back get
shorter, and so does the last leg of the ``clk`` trunk, from the channel of bank 1 to the middle of the center.

The outline was chosen by a trial, not by arithmetic alone, because a center this full may not route (*Bitterroot
ARE design review*, row DD-1). Release 1.2's netlist was placed, routed globally and routed at 60%, 62.5% and
65%, each with its placement density about 0.05 above its center's routed cell density. The outline is fixed at
the highest utilization that leaves no global-routing edge short of tracks, overflow over the reduced capacity no
worse than the base's, setup at SS after placement no worse than the base's, and a static drop under 3% on both
rails. The base's figures are those of release 1.3's base layout, rebuilt unchanged: 42 tracks over the reduced
capacity on 41 edges at the end of global routing (the 67 tracks of *Power grid* were an earlier layout's), and
+7.04 ps after placement with ideal clocks. The trial fixed the outline at 62.5%, 389.664 x 92.88 um (36,192.0
um2, 17.9% less than the base), which the level's sign-off configuration holds by a goal of its own (run record
*Trial of the dense outline*). The outline does not move after the trial. 65% overflowed by 60 tracks, and 60%
missed both the overflow and the placement criterion by 2 tracks and 0.46 ps, so the results were not monotonic.
The criteria sit within the spread of these figures between runs, and the rule was applied as written. Every
candidate also routed without a violation and met setup and hold in the flow. No outline above the ceiling was
open to the trial, so a miss at 60% would have stood as the derivative's open item.

Floorplan
~~~~~~~~~

The floorplan script derives every figure from the outline. The macros, regions, bank order and pin order are the
base's, the north and south pins spread over the middle 80% of the shorter center, and the spare stage lays its
clusters over the strips of the shorter die. The placement density is 0.76, 0.05 over the center's routed
density of 71% in the first round of the trial. The bank order stays (bank 0, bank 1, center, bank 3, bank 2 from
west to east), because no path class calls for another order. The SRAM read paths gain most, with +293.4 ps after
placement against +216.8 ps in release 1.3's base layout (estimates, since the SRAM has a typical view only). The
layout's worst paths by class and its congestion windows are in the run record *Layout of the dense outline*.

Power grid
~~~~~~~~~~

The grid is the base's, with M8 and M9 pairs every 10.8 um. Each M9 strap is fed at both ends and carries mostly
its own column's current, so a bank's drop stays near the base's, and the drop that grows is the center's, whose
cell current per unit length rises with its density. M8 can widen by 20% at most in the kit and each M5 to M8
stack keeps two rows of cuts, so the remedy, had the center needed one, would have been more stacks (a finer M5
or M8 pitch) over it. The trial measured every candidate routed. The center's worst drop on VDD rose from 1.59% in
the base to 2.04%, 2.11% and 2.39% at 60%, 62.5% and 65%, while the worst point on both rails stayed at an SRAM
of bank 2 (2.53% to 2.78%), so no candidate needed a change of grid. The chosen outline dropped 2.53% on VDD and
2.57% on VSS in the trial. The 3% limit is the block's own share, as in the base, and the switch's grid
up to the M9 pins adds to it. The dense engine draws the base's current over 82% of its length, so the switch's
grid carries about 22% more current per micrometre of crossbar where it feeds dense engines.

Constraints and Vt
~~~~~~~~~~~~~~~~~~

The level reads the base's constraint files at the 1.0625 GHz grade. The layout's stages load the slow and the
fast corner together, and with both loaded the port budgets' reference register is the one nearest both corners'
means, while the sign-off loads one corner a session and takes the one nearest the SS mean. The dense outline's
settings set ``FLOW_BUDGET_CORNER`` to ``slow``, and its stages then take the reference at the slow corner alone,
as the sign-off does. The routed setup repair keeps the base's 30 ps margin. The trial and the layout ran with
this setting, and the three released levels keep theirs.

SLVT stays barred in synthesis, placement, the clock tree and the routed repair, as in the base, because the
switch's hot-idle envelope is sized for eight engines and the base closes without it. A path that still missed
after the tree could have been given SLVT only by named swaps in the routed repair, counted with the leakage
before and after. None did, so the level's routed netlist has no SLVT cell. The Vt recovery runs as in the base,
and the mix is counted on the routed netlist with the spare cells, as in the base.

Floorplan
---------

Along the long axis, from west to east, lie the control strip (AHB-Lite slave, crossing, register file),
bank 0, bank 1, the center, bank 3 and bank 2. The center holds the ingress register under the ``in_*`` pins,
the tracker and issue unit, the adder array, and the egress over the ``out_*`` pins. Each bank is two macros
standing upright, the west one mirrored (MY) and the east one unrotated (R0), so that both pin edges face the
bank's channel. The floorplan script finds the macros by master name and bank instance.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline is derived from the synthesized netlist, with every flop counted as its scan twin and the eight
SRAMs included, at the requirements' 54% starting utilization. Each ``fakeram_256x128`` is 16.72 um wide and
84 um tall, so the eight macros cover 8 x 16.72 x 84 = 11,236 um2. The core is the macro height plus eight
rows above and below it, 312 + 16 = 328 rows of 0.27 um, or 88.56 um. For a standard-cell area A, the core is
(A + 11,236) / (0.54 x 88.56) um wide. The die adds 2.16 um on each side.

Table: outline of the run record *First floorplan* (``make floorplan``, RTL before freeze)

===============================  ======================
Figure                           Value
===============================  ======================
core                             421.0 x 88.56 um
die                              425.3 x 92.88 um
utilization, macros included     54.0%
aspect ratio of the core         4.75
===============================  ======================

The outline is fixed at RTL freeze from the frozen netlist by the same rule, so these figures are those of
the named run and will move with it. Along the core, the control strip takes 20.0 um (the register file,
AHB-Lite slave and crossing at 54%, but at least 20 um). Each bank takes 2 x 16.74 + 16.2 = 49.7 um, and the
two banks of a side are 2.16 um apart. The center takes the rest, 421.0 - 20.0 - 4 x 49.7 - 2 x 2.16 =
197.9 um in the named run.

Bank channels and placement regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank channel is 16.2 um wide, not the 12 um first planned. With 1.08 um halos a 12 um channel leaves rows of
11.9 um, and the tap pass places no tap in a row piece under 14 um beside a macro. The 16.2 um channel leaves
rows of 14.04 um, and every one gets its taps.

Regions hold each bank's registers in its channel, each side's read and write multiplexers in the channel of
its inner bank (banks 1 and 3), and the register file, AHB-Lite slave and crossing in the control strip.
Synthesis keeps ``are_bank`` and ``are_side`` apart for this, because a flat netlist merged each side's 2:1
read multiplexer into the adder's operand select, and 512 read nets a side then crossed the inner bank instead
of 256. The regions are dropped after global placement, because repair buffers join no region and
legalizing pushed them out of the channels.

The reset synchronizer is moved beside the ``in_ready`` register before legalizing. ``in_ready`` is that
register gated by the synchronized reset, so both launch the pin's arcs, and on one clock leaf they share their
clock path. The pin's timing model carries no common-path credit and then matches the block whichever of the two
launches the worst path. Apart, in the first layout of the gated pin, the model's ``in_ready`` hold at TT was
8.4 ps below the block's.

Routing over the macros
~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power. Over a macro M1 to M4 are blocked and M5 and M7 are
vertical, so M6 is the only horizontal signal layer. At its 64 nm pitch M6 has 84 / 0.064 = 1,312 tracks
over a macro, and global routing keeps a quarter of them back, which leaves 984.

Over the outer macro of an inner bank cross the outer bank's read and write data and its commands. Over the
inner macro cross the side's read and write buses and the commands of both banks. The plan estimated about
630 nets on each. In the run record *First global route* 323 to 524 nets (25% to 40% of 1,312 tracks)
crossed the inner macros, fewer than estimated because the bank registers sat in the center. With them kept
in their channels, the run record *Global route overflow at the center's ends* counts about 690 nets over
bank 1's east macro (53% of its tracks, 70% of those that global routing uses). Detailed routing ended with no
violation in every run of that record.

Pins
~~~~

===========  =====  =====  ===================================================================
Edge         Pins   Layer  Ports
===========  =====  =====  ===================================================================
north        268    M5     ``in_valid``, ``in_ready``, ``in_data`` (256), ``in_flow`` (4),
                           ``in_rank`` (3), ``in_beat`` (3)
south        273    M5     ``out_valid``, ``out_ready``, ``out_data`` (256), ``out_flow`` (4),
                           ``out_beat`` (3), ``out_mask`` (8)
west         128    M4     AHB-Lite (89) on the north half, ``clk``, ``rst_n``, ``hclk``,
                           ``hresetn`` and ``scan_en`` in the middle, ``scan_in`` (17) and
                           ``scan_out`` (17) on the south half
east         0
===========  =====  =====  ===================================================================

The north and south pins are spread over the middle 80% of the center section, 158 um in the named run, so
they sit about 0.59 um apart, more than twelve M5 tracks (48 nm pitch). The 128 west pins sit about 0.69 um
apart over the edge.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps 0.12 um wide at a 5.4 um pitch, and a mesh of M8 and M9 straps 1.6 um
wide at a 10.8 um pitch, a VDD and a VSS strap in each. The M9 straps run the full height of the die and are the
block's supply pins. The SRAMs' M4 supply stripes are joined to the M5 straps where they cross.

M6 carries no straps, although the first plan had them. The grid generator makes no via stack from M5 to M8
through a layer that has straps of its own, and M6 and M8 run the same way, so they never cross and the cells
were cut off from the M9 pins. Without M6 straps the stacks are made at every crossing, and all of M6 is left
to the bank buses over the macros. Each M5 to M8 stack has at most two rows of cuts, because a stack as tall
as the 1.6 um M8 strap blocked 25 M6 tracks at every M5 strap.

The IR-drop limit is the requirements' 3% per rail, with 5 mW per SRAM at one access a cycle. This is the
block's own share of the drop. When the block is integrated, the drop in the switch's grid up to the M9 pins
adds to it. The drop is measured with the grid fed at both ends of every M9 strap, where the switch's grid
joins the block. The first grid, with M8 and M9 pairs every 21.6 um, dropped 5.3% on VDD. The cells' current
then ran up to 10 um along the thin M5 straps to the next M8 strap, and the VDD rows along the north edge
were 18 um from theirs. Halving the M8 and M9 pitch brought it to 2.6% (run record *Power grid for the 3%
drop*). Global routing then ended 67 tracks over its reserve on 60 edges, against 49 on 48 before, with no
edge short of tracks.

Spare cells
~~~~~~~~~~~

The layout carries clusters of spare cells, so that a logic fix found after the base layers are made can be
built by a metal-only ECO. A stage of its own places them after the macros and before global placement, as
fixed cells. No later stage moves, resizes, swaps, buffers or removes them: the combinational spares and the tie
cells are dont_touch, and the spare flops are left without it, because the clock tree builder refuses a
dont_touch flop. No repair reaches a spare flop, since it has no timed path. ``tests/spare_cells.py`` holds the
placed and routed layouts to the stage's own placement of every spare.

A cluster holds what an ECO of this block is likely to need. A change in the register file (a new read-only
word, a decode fix, a changed reset value) takes decode gates and an OR into every bit of the read data that
reads 1. A changed control bit takes a flop. A fix in a datapath bit takes an XOR or an inverter, and a long ECO
net takes a buffer. The library has no 2:1 multiplexer, so an ECO builds one from an AOI22 or OAI22 and an
inverter.

The REVISION word of release 1.3 took two AND2 and three OR2, more than one cluster holds, from three of the
control strip's four clusters (run record *Metal-only ECO: the REVISION register*). The strip keeps two AND2 and
five OR2 for the next register ECO. Beyond those, a NOR2 and an inverter make an OR.

The ECO stage finds the points of a register patch in the base's netlist by query. The register's load enable is
the net that every bit's D input meets in one term with the bit's own output, through buffers and inverters. The
stage takes the copy of it that is high to load and nearest to the register, and it fails when the bits do not
agree on one enable. It checks no logic function. The equivalence check of the routed ECO against the patched RTL
proves the patch, and the ECO's gate simulation runs the patched bench on it.

Table: the cells of one cluster (``SPARE_CELLS`` in the layout settings)

==========  =====  =================================================
Cell        Count  Use in an ECO
==========  =====  =================================================
TIELOx1     2      ties every spare input low, at most 24 inputs each
INVx2       3      polarity, the select of a 2:1 multiplexer
BUFx2       2      repeaters on ECO nets
BUFx4       1      a long or heavily loaded ECO net
NAND2x1     2      decode
NOR2x1      2      decode
AND2x2      1      decode, qualifying a term with an enable
OR2x2       2      a new term into an existing bit
AOI21x1     1      and-or terms
OAI21x1     1      or-and terms
AOI22x1     1      2:1 multiplexer, with an inverter
OAI22x1     1      2:1 multiplexer, with an inverter
XOR2x1      1      a comparator bit, an inversion under control
SDFHx1      2      a new state bit, as the design's own flops
==========  =====  =================================================

A cluster is 22 cells with 44 inputs, about 10 um of row, laid in two neighbouring rows of about 5 um. Its two
tie cells keep every tie net under the constraints' fanout limit of 32. A spare flop has its clock, data, scan
data and scan enable tied low and its output open, and the stitching stage leaves it out of the chains because
its clock is tied off. An ECO clocks one by moving its clock pin from the tie net to the nearest leaf net of the
same clock, or to a clock gate's output for a gated register. The leaf then carries the pin (0.45 fF at SS) and
the wire to it, about 0.145 fF per um. A ``BUFx4`` leaf driver is about 1.7 ps slower per fF at SS, so 45 um of
wire delays every register of its leaf by about 12 ps. The spare flops at the bottom of the channels of banks 1, 2
and 3 lie that far from any leaf (*Bitterroot ARE design review*, row SE-2). Use a spare flop a few um from its
leaf where you can, and time every path of that leaf again, not only the new ones.

A clocked spare flop is a scan flop on no chain, and the floorplan check and the scan shift run fail on it. The
ECO therefore stitches it into a chain of its clock by moving scan-in pins, and writes the chain list again. Its
scan enable comes from a leaf of the scan enable tree with fewer than 32 loads, or through a spare buffer, because
most leaves already carry the 32 that the constraints allow. The flop adds a sink to the clock tree, so the ECO's
sign-off configuration drops ``clock_tree`` from its frozen items, with the reason. Its ``base_layers`` and
``placement`` items still hold the tree's cells.

Every spare is RVT. A metal-only ECO cannot change a cell's Vt, so the choice is made here. Most spares never
switch, so their leakage is pure overhead, and RVT leaks the least of the flavours that the flow places. The
logic that a register or control ECO adds is seldom on a core path that needs LVT. A fix on a path that RVT cannot
meet needs new base layers anyway.

The clusters follow the floorplan's strips. A strip narrower than the 30 um pitch (the control strip, 19.0 um,
and each bank channel, 14.1 um) gets one column of four clusters from the core's bottom row to its top row,
29.3 um apart. Its end clusters also serve the rows above and below the neighbouring macros, where a point over
the 2.2 um gap between two banks lies about 26 um from the nearest cluster. The center, 245.2 um wide, gets nine
columns 27.2 um apart and three levels 29.5 um apart, so a point midway between four clusters lies 13.6 + 14.8 =
28.4 um from a cluster's middle, and less from its nearest cell. That gives 4 + 4 x 4 + 27 = 47 clusters and
1,034 cells, about 1.4% of the placed cells. The share is held between 1% and 3%. The largest
distance from any point of the standard-cell rows to the nearest spare cell of any type, tie cells included,
measured by ``tests/spare_cells.py`` on the placed layout, is given in the run record *Spare cells in the base
layout*. The nearest spare of one given type can lie up to a cluster's width farther.

Clocks, resets and modes
------------------------

The core clock ``clk`` (941 ps) and the fabric clock ``hclk`` (4.0 ns) are asynchronous. The only crossing is
the four-phase handshake between ``are_ahb`` and ``are_regs``, through two-flop synchronizers, with address,
write data and read data held stable while the request is up. These payload registers have no reset, so a
reset of one side cannot change a value that the other side is about to sample.

The ``clk`` tree starts with a trunk of five ``BUFx16f`` buffers on the core's middle row, placed by script at
the ``clk`` pin, in the channels of banks 0 and 1, and in the center. The trunk is kept as placed, and the tree
is built below its end in the center. Each clock gate with more than 64 registers is copied once for each
slice of 64 registers along the block, so that a gate sits near its registers. In the run record *Clock tree
with a trunk to the center* the latency is 499 to 515 ps, of which about 240 ps lies in the shared trunk, and
the skew is 15.6 ps. ``hclk`` has a tree of two levels in the control strip.

``rst_n`` is asynchronous. It passes a two-flop synchronizer and becomes the synchronous reset of every core
register, because no ASAP7 scan flop has an asynchronous reset. The synchronized reset is ORed into every
clock-gate enable, so gated registers are reset too. ``in_ready`` and ``out_valid`` are their registers
gated by the synchronized reset, so that they fall as it rises and no transfer happens at the first edge that
resets the logic behind them. A register alone would take the reset one edge later, and a tap of the
synchronizer's first stage would leave the synchronizer's structure. ``hresetn`` is deasserted synchronously to ``hclk`` by
the system, is timed as an AHB-Lite input, and resets the fabric domain directly, so the first transfer after
reset is captured.

In mode ``shift`` both clocks run at 10 ns. ``scan_en`` is 1 while the chains shift and 0 at each capture edge.
The core flops form 16 chains and the fabric flops one, so no chain crosses a clock domain and no lockup latch is
needed. ``scan_en`` is also the test enable of every clock gate. It reaches every flop and clock gate of both
domains through a buffer tree along the block, so the sign-off mode ``shift`` leaves it free and times it
with 3.0 ns (30% of the shift period) outside the block against ``clk``, into the registers of both clocks,
which run in phase, with setup at SS and hold at every corner.

The SRAM clock
~~~~~~~~~~~~~~

Each bank's two SRAMs are clocked from a buffer of their own in the bank channel, fed from the register tree a
number of nets above the leaf of the bank's address registers. The arrival is chosen from both sides of the SRAM:

* The SRAM inputs (``addr_in``, ``we_in``, ``wd_in``) come straight from the bank registers through at most an
  inverter. At FF they arrive 45 to 53 ps after the registers' clock, and they must stay until 50 ps (the model's
  hold time) plus 8 ps of uncertainty after the SRAM's clock, with the 10% SRAM derate and 5% on the rest of the
  clock branches that are not shared. The SRAM clock must therefore come at least about 25 ps ahead of the
  registers' at FF, or every input takes a hold buffer.
* The same inputs have a whole period for setup: a register's 118 ps clock-to-QN at SS, the inverter, 50 ps of
  setup and 28 ps of uncertainty leave about 700 ps, so the SRAM clock may come several hundred ps early.
* The read path starts at the SRAM clock, so an early clock gives it that much more time. Its hold is covered by
  the 196 ps minimum clock-to-Q (218 ps less 10%).

The hold side bounds the arrival and the other three leave it free, so the SRAMs are fed four nets above the leaf,
three buffer delays ahead of their registers. In the release 1.1 layout this puts them 47 to 55 ps before the
mean register arrival at FF and 102 to 110 ps before it at SS, and no SRAM input needs a hold buffer. Fed three
nets above the leaf, 186 ``wd_in`` pins still took one, and two nets above (release 1.0), 967 pins took 1,249 (run
record *Hold buffers taken out at their causes*). The SRAM is not a port register, so the port register skew
limit does not bound it. These figures rest on the SRAM's typical-only view and are estimates.

Scan, clock gating and Vt
-------------------------

Every flop is a scan flop. The chains are stitched by location after global placement and start and end at the
west edge, and once the clock tree is built the core chains are cut again along the tree, leaf net by leaf net, so
that neighbours in a chain share their clock and need no hold delay. Each scan flop has only an inverted output, so
every stage inverts. The scan enable gets a tree of its own at stitching, at most 32 flops a leaf buffer. Register groups that
load on a valid (bank-side registers, operand registers, adder stages, result history, egress FIFO, ingress
queues) are behind clock gates. Flops, clock buffers, scan and hold buffers are RVT. In the 1.0625 GHz grade,
synthesis and every timing repair use RVT and LVT only, and no stage may place an SLVT cell (the 1.1875 GHz grade
has its own Vt policy, in *The 1.1875 GHz speed grade*). The block closes timing without SLVT,
and an SLVT cell leaks far more than its LVT twin (an ``INVx1`` about 10 times as much at TT and 6 times as much
at SS, by the kit's Liberty files), while the switch's hot-idle power envelope is sized for eight engines. The
specification's limit of 32% SLVT is therefore met by construction. A recovery stage on the routed database
swaps LVT cells back to RVT where slack allows, keeps RVT at 30% of the cells or more, and leakage at TT and SS is
reported before and after.

Size
----

The requirements estimate about 50,000 placed cells. Synthesis of the frozen RTL at ``LANES = 8`` (``make synth``
at commit f97fb39) gave 66,662 standard cells and the eight SRAMs, and the RTL of releases 1.0 and 1.1, in which
the tracker's operand flags are read by a loop (review row LR-3), 65,629 cells with 17,892 flops. Release 1.2's RTL,
with 10-entry ingress queues and the queue head's wait, gives 63,255 standard cells and the eight SRAMs, with
15,766 flops and 20,182 um2 including the SRAMs, so this is the planned size. The first synthesis counted 54,584
cells at 8 lanes and 49,999 at 4 lanes (run record *First synthesis*). The deeper ingress queues and the four
candidates a flow make most of the difference. At 4 lanes an allreduce takes 112 cycles, so only 8 lanes meet
the throughput limit and ``LANES = 8`` is signed off. The testbench passes at both values (``make sim`` and
``make sim-lanes4``).

The table splits the synthesized netlist of release 1.2's RTL by unit, from the instance paths that the flat
netlist keeps (``make cell-count`` in release 1.2's clean sign-off). Flops are counted by register name. A logic
cell is counted with the unit whose registers or ports its output reaches first. The multiplexers that pick a
queue head for a bank write are therefore counted with the bank registers, and the ready logic that the
candidate scan reads with the candidates. The run record *Cell count by class* describes the method.

========================================  ==============================================  =======  =======
Unit                                      Registers from the RTL                          Flops    Cells
========================================  ==============================================  =======  =======
ingress write queues                      2 sides x 10 entries x 266 bits, valid bits,    5,368    6,166
                                          pointers, levels, head fields
issue and bank schedule                   node pipeline to age 9, forwarding, grants,     244      3,268
                                          credits, bank write commands
candidates                                16 flows x 4 x 10 bits, scan starts 16 x 8      768      10,872
tracker state                             accepted and stored bits 2 x 1,024, node        4,027    18,739
                                          state 16 x 8 x 7 x 2, counts and flow flags
ingress register                          beat of 266 bits and 8 flags                    274      972
bank registers and side multiplexers      4 banks x 266 bits, 2 side selects              1,066    7,225
operand, result and history registers     2 operands, result and 3 ages of 256 bits       1,536    6,257
adder lanes                               8 lanes x 110 (alignment 64, addition 46)       880      5,778
egress                                    FIFO 4 x 266 bits, ``out_*`` 275, release 11,   1,357    2,808
                                          pointers 7
control                                   register file 160, AHB-Lite 35, crossing 49,    246      1,162
                                          reset synchronizer 2
SRAM macros                                                                               0        8
total                                                                                     15,766   63,255
========================================  ==============================================  =======  =======

The layout adds about 6,700 cells to them, so release 1.2 places 69,998 cells (fill, decap, taps and SRAMs not
counted), against 72,789 for release 1.1, 80,019 for release 1.0 and 83,031 for the frozen RTL. Most of them are
repair buffers (5,720), the scan enable tree (527), clock tree buffers (1,093) and hold buffers (627, of which 451
are on the ingress register). The run record *Release 1.2 sign-off* gives them by class.

Changes from the architecture plan
----------------------------------

The build departs from *Bitterroot ARE architecture plan* in these points:

* The history is 3 deep, not 4, because a consumer issued 8 or more cycles after its producer reads the bank.
* Each flow has four candidates taken from its oldest unreleased beat, not its first two ready pairs. With a
  fixed scan from beat 0 one flow alone took 84 cycles per allreduce in the model.
* There is one ingress write queue a side, of 10 entries, and ingress writes go ahead of node reads, except that
  a lone queue head lets a node of another flow read first. The latency is 21 cycles back to back in place of 19
  to 20.
* The second write bus a side, kept as a fallback for throughput, is not needed and is not built.
* The bank channels are 16.2 um wide, M6 has no power straps, and the SRAMs are clocked three buffer levels
  early. The reasons are given in the sections above.

Reference model
---------------

The model in ``model/`` gives bit-exact FP32 sums and the cycle figures above. You can run its tests and
regenerate the adder vectors with these commands:

.. code-block:: sh

   python3 tests/model/test_fp32.py
   python3 tests/model/test_are_model.py
   python3 model/gen_vectors.py
   python3 model/are_model.py --report

The last command takes under a minute, prints the latency, throughput and queue figures of this document, and
exits with 1 while a limit is missed.
