Random-order throughput
=======================

Release 1.1 signed off, but its testbench run ``workload_random`` (16 flows, two messages open, ranks at random)
measured 64.80 cycles per allreduce against the limit of 64. This record covers the diagnosis in the cycle model,
the bank port schedules that were tried, why the change went in as a revision of the RTL rather than as an ECO,
and the layout runs that led to release 1.2.

Diagnosis
---------

``python3 model/are_model.py --diagnose --wait-for none --queue-depth 14`` runs release 1.1's schedule on the
random order and on the sustained order (ports in turn), 640 and 176 allreduces, and counts each edge at which no
node issued although candidates were listed. A candidate is counted as held by a write when the write takes a
bank that it reads, and as held only by one kind of write when nothing else stops it. The counts are per
allreduce over the whole run.

==================================================  ==================  ===================
Figure, per allreduce                               random order        sustained order
==================================================  ==================  ===================
cycles per allreduce in steady state                64.51               64.00
bank reads                                          95.9                84.0
result writes                                       41.0                29.0
result writes cancelled                             7.0                 19.0
operands forwarded                                  16.1                28.0
edges without an issue                              8.83                8.09
a candidate held by a west / east result write      2.25 / 3.59         1.01 / 1.28
a candidate held by a west / east queue write       3.98 / 3.58         1.76 / 2.00
a candidate held by a west / east direct write      2.58 / 1.64         3.26 / 2.99
a candidate held only by queue writes               6.68                2.76
a candidate held only by result writes              5.84                1.53
a candidate held only by direct writes              4.22                5.25
==================================================  ==================  ===================

In the random order the pairs of a beat complete later and further apart, so a consumer more often issues 8 or
more cycles after its producer. It then reads the bank, and the producer's write is not cancelled, so each
allreduce needs about 12 more reads and 12 more result writes. Those writes and the queue writes behind them go
ahead of node reads. In most edges without an issue a candidate was stopped only by a queue write, which could
have waited: the write bus of a side is about 73% busy, and the queue must only keep up on average. The backlog
then grows until the sender's rule holds the ingress back, and it never settles within the run: 64.52 cycles over
640 allreduces, 64.75 over 1,280 and 64.81 over 2,560.

Schedules tried
---------------

Each row is one schedule in the model (``--wait-for``, ``--queue-wait``, ``--direct-wait`` and ``--queue-depth``).
"Random" is the random order over 1,280 allreduces, "16 in turn" the orders in which 16 flows offer their next
beat in turn over 768 allreduces, and latency the worst of the 1,000 random orders with gaps of the latency table.
Every figure is cycles per allreduce except latency.

=====  ===========================================  ======  =====  ======  ======  ========  ========  =======
Row    Schedule                                     Random  Ports  1 flow  1 flow  16 in     16 in     Latency
                                                                   beat-   rank-   turn,     turn,
                                                                   major   major   beat-     rank-
                                                                                   major     major
=====  ===========================================  ======  =====  ======  ======  ========  ========  =======
A      release 1.1: queue heads and direct writes   64.75   64.00  64.00   88.00   65.28     65.24     22
       ahead of every node read, 14 entries
B      a head or direct beat of an empty queue      64.00   64.00  64.00   88.00   67.50     64.00     22
       waits when the issued node reads its bank
C      a lone head waits when the issued node       64.00   64.00  64.00   88.00   67.50     64.00     23
       reads its bank
D      a head of 1, 2 or 4 entries waits when an    64.45,  64.00  64.00   88.00   67.50     64.05,
       issued final node reads its bank, and holds  64.33,                                   64.01,
       it against the other nodes                   64.12                                    64.04     22
E      a lone head waits while a registered final   65.08   64.00  65.40   88.00   65.23     65.03     22
       candidate reads its bank
F      a lone head holds its bank only against its  64.00   64.00  64.00   88.00   67.50     64.00     22
       own flow and waits when the issued node of
       another flow reads it, 14 entries
G      F with 10-entry queues (release 1.2)         64.00   64.00  64.00   88.00   68.49     64.00     22
=====  ===========================================  ======  =====  ======  ======  ========  ========  =======

Rows B and C reach 64.00 but were not taken. In B a beat that arrives at an empty queue no longer writes ahead of
node reads, so nodes could issue during a burst of arrivals. The interface document's issue order case for the
pairs of all 16 flows after a core reset rests on the burst's writes holding every node until it ends, so B
would change what the ports show; this follows from the rule and was not run in the testbench. C lets a head wait
for a node of its own flow, which delays the node that needs the head's contribution, and the latency reaches 23
cycles. D keeps the head's bank closed to every node but a final one and misses 64 at each depth. E decides the
wait from registered candidates only, which would keep it off the issue path, but a final candidate is often
not the node that issues, so the write slot is lost: 65.08 in the model, and the RTL of this rule measured 65.11
in the testbench. F meets every held figure with the latency unchanged, and costs only the order "16 in turn,
beat-major", which no source sends and which release 1.1's schedule could not settle either. Its figures include
the stored bit that is set at the head's first edge to write (below).

Early runs of B to D reported better figures that were wrong: the model did not yet check that no bank is read and
written at one command edge, and a waiting head's bank was left open to every node. Those figures were
discarded. The model now stops on such an edge and on a step-0 node issued before its contributions are written,
and ``tests/model/test_are_model.py`` shows the second on a damaged schedule.

With F the random order peaks at 7 to 9 entries a side over the model's seeds 1 to 7, where release 1.1's peaked
at 12, and ``in_ready`` never falls in it with 10 entries. G cuts the queues to 10 entries a side, which takes back
2,128 of the 3,724 flops that release 1.0 added for that order. Depths of 6 and 8 lower ``in_ready`` in the random
order (64.13 and 64.02 cycles at seed 1), and 12 gives the same figures as 10.

Revision, not ECO
-----------------

The schedule is decided in the issue cycle, so the changed registers are the issue register and its copies, the
queues' pointers, levels and heads, the bank write commands and ``in_ready``. ``python3 tests/fanin_cones.py`` on
the synthesized netlist of the changed RTL counts 4,182 logic cells in the fan-in cones of those 129 registers,
6.6% of the 63,255 cells, against the 2% up to which a functional ECO was planned, and the 10-entry queues remove
2,128 flops besides. The change therefore went in as a revision of the RTL through the whole flow, and release
1.1's layout is rebuilt from its own commit.

Layout runs
-----------

Run V1 (the first RTL, queues of 14)
   ``make layout`` stopped in the Vt recovery with setup missed at SS (-5.2 ps after the routed ECO), and the
   layout held 78,374 cells. The worst path ran from a queue head pointer through the head's flow, the
   eligibility of every candidate, the round robin and the head's wait into the tracker's stored bits
   (``u_issue.head[1]`` to ``u_tracker.stored[464]``, 1,383.5 ps against 1,378.3 ps). The stored bit of a queued
   contribution followed ``queue_go``, which now ends the issue path, and fans out to 1,024 bits. Synthesis gave
   69,968 cells against release 1.1's 65,701.

Fix
   The stored bit is set at the head's first edge to write, whether it writes or waits, and a head that waited
   holds its bank against its own flow until it writes, so the stored bits no longer wait for the issue. The
   head's flow is kept in a register of its own for the eligibility compare. Synthesis: 66,549 cells.

Run V2 (queues of 14)
   Setup +30.2 ps and hold +29.8 ps at SS, +275.2 ps and +9.6 ps at FF (flow timing), 74,108 cells and 12,259 um2.
   ``signoff run --only power``: 99.482 mW, above release 1.1's 99.148 mW and the goal of 99.41 mW.

Run V3 (queues of 10, release 1.2)
   Setup +30.4 ps and hold +30.6 ps at SS, +276.4 ps and +10.1 ps at FF, shift +124.1 ps (flow timing; release
   1.1's layout gave +28.5, +33.8, +275.3, +11.7 and +140.1 ps), 69,998 cells and 11,160 um2 of cells.
   ``signoff run --only power``: 98.164 mW.

===================================  ================  ================  ================  ================
Figure                               Release 1.1       V1                V2                V3
===================================  ================  ================  ================  ================
synthesized cells                    65,701            69,968            66,549            63,255
placed cells                         72,789            78,374            74,108            69,998
cell area                            12,097.8 um2      not recorded      12,259 um2        11,160 um2
setup SS after the Vt recovery       +28.5 ps          -5.2 ps           +30.2 ps          +30.4 ps
hold SS, FF                          +33.8, +11.7 ps   not recorded      +29.8, +9.6 ps    +30.6, +10.1 ps
power at TT, workload                99.148 mW         not run           99.482 mW         98.164 mW
===================================  ================  ================  ================  ================

The whole sign-off of V3 (``make signoff`` on its build) passed every check but the record, whose figures were
still release 1.1's, and every own check but ``make cell-count``, which stopped on a repair inverter of master
``CKINVDCx6p67`` that its pattern for repair buffers did not take. The pattern was widened. Its slacks against
release 1.1's: setup at SS +37.5 ps (func, +38.5) and +125.9 ps (shift, +148.6), at TT +190.6 ps (+189.1), at FF
+278.0 ps (+273.6); hold at SS +31.4 ps (+34.0), TT +16.3 ps (+18.0), FF +10.8 ps (+11.8).

Shift mode at SS
   The shift-mode figure is 22.7 ps below release 1.1's. Its worst path is not a register path of the shift
   clock but the crossing from the fabric's access register to the core's read data register
   (``u_cdc.access_word[3]`` to ``u_regs.access_rdata[0]``), which both modes bound to one core period. Through
   the register read multiplexer it arrives at 784.1 ps, where release 1.1's worst crossing (to
   ``access_rdata[8]``) arrived at 759.4 ps, and it keeps 125.9 ps of margin. Two layouts closed the crossings tighter in the flow's
   constraints (runs V4 and V5), without a change in the sign-off's bound:

   ===============================  ==============  ==============  ==============
   Flow timing, after the recovery  V3 (881 ps)     V4 (851 ps)     V5 (801 ps)
   ===============================  ==============  ==============  ==============
   setup SS, func                   +30.4 ps        +29.9 ps        +21.6 ps
   setup SS, shift                  +124.1 ps       +132.9 ps       +245.9 ps
   hold FF                          +10.1 ps        +9.7 ps         +7.6 ps
   placed cells                     69,998          69,360          70,016
   ===============================  ==============  ==============  ==============

   V4 moved the crossing by 9 ps only, and V5 bought it back at a cost of 9 ps of functional setup, more than the
   5 ps that the release allows. The release keeps V3's constraints (881 ps), and the shift-mode slack stays 22.7
   ps below release 1.1's, an exception that the run record *Release 1.2 sign-off* gives.

What was not run: the queue depth of 12 through the layout, schedule B in the testbench, and the sign-off of V4
and V5 (their figures are the flow's own timing).
