Bitterroot ARE design review
============================

The plan was reviewed twice before design work, each time against the requirements and the plan alone. Each
row below gives a case that the plan failed, its severity, the change made, and the run that covers it. Bench
runs are named by their ``+test`` argument, and the model's figures come from
``python3 model/are_model.py --report``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Ranks 0 to 7 one a cycle put sibling step-0 sums 2 cycles apart, too close for a step to chain through
       the banks. Latency came to 24 cycles in order 0 to 7 and 27 in order 0 2 4 6 1 3 5 7.
     - high
     - Result register and history at the adder, node done 2 cycles after issue, each operand taken from the
       bank, the result register or the history. Both orders now take 19 and 20 cycles.
     - ``+test=latency``, and every arrival order in the model
   * - DR-2
     - One flow repeating 8-rank, 8-beat allreduces could issue only every other cycle, 96 to 112 cycles an
       allreduce.
     - high
     - Two registered candidates a flow, and a candidate that issued in the previous cycle is skipped.
     - ``+test=single`` beside ``+test=workload``, and the model's single-flow run
   * - DR-3
     - A 4-rank flow with ``out_ready`` low filled the egress credits, and a chained final node could neither
       issue nor keep its operand, so a beat was lost or the flow hung.
     - high
     - Every non-final result is written at a slot reserved at issue, and only a write whose consumer has
       already issued is cancelled.
     - ``+test=mixed`` with ``out_ready`` low for long stretches on 4- and 8-rank flows
   * - DR-4
     - A beat sent twice under bank contention queued two writes, and the second copy was used without a
       count.
     - high
     - Accepted bit set at the tag check for the duplicate test, stored bit set by the write for readiness.
     - ``+test=errors`` and ``+test=dupwindow``
   * - DR-5
     - An ingress write and a result write could both join a bank's queue while a read took the bank, and the
       lost write hung the flow.
     - high
     - Result writes use reserved slots, so only ingress writes queue, and ``in_ready`` falls from a register
       before a queue can overflow.
     - ``+test=mixed`` with one side loaded and ``out_ready`` low, a bench assertion on queue overflow, and
       the model's even-flow run
   * - DR-6
     - A minimum-length core reset left the valid bits of a gated, full egress FIFO set, and stale beats left
       after reset.
     - medium
     - The synchronized reset is ORed into every clock-gate enable.
     - ``+test=resets`` with the FIFO full, and the four-state check of control outputs after reset
   * - DR-7
     - A core reset during an AHB read cleared the acknowledge and read data while the fabric still saw the
       acknowledge, and the fabric returned reset data with OKAY.
     - medium
     - The handshake payload registers have no reset, and the outcome of a reset in each cycle of the
       handshake is specified.
     - ``+test=resets``, a reset of each side in each cycle of a read and a write
   * - DR-8
     - A synchronizer on ``hresetn`` kept the slave in reset during the first address phase, which AHB-Lite
       cannot stall. The same delay kept ``in_ready`` and ``out_valid`` high for 2 to 3 cycles after ``rst_n``
       fell.
     - high
     - ``hresetn`` is deasserted synchronously by the system and used directly, and the core ports' behaviour
       within the synchronizer delay is specified.
     - ``+test=resets`` and ``+test=ahb``, an access in the first cycle after each reset
   * - DR-9
     - With bank index ``{f0^b0, parity}`` both operands came from one side, and about 1,130 nets crossed an
       inner macro on M6, 110% of its tracks.
     - high
     - Bank index ``{parity, f0^b0}``, parity-0 banks west and parity-1 banks east, and one read and one write
       bus a side. About 630 nets cross each inner macro (61%).
     - the first global route, with its congestion over the inner macros, recorded in the run records
   * - DR-10
     - The sizing rule could choose 4 lanes, which take 112 cycles an allreduce against 64.
     - medium
     - ``LANES = 8`` is signed off, and the trial synthesis records the cell counts at 4 and 8 lanes.
     - the bench runs at ``LANES = 4`` too, in the project's own simulation
   * - DR-11
     - The flop overhead was taken as too small, leaving 790 ps a stage instead of 736 ps.
     - low
     - Every stage is budgeted at 736 ps, and the ingress register sits at the pins with at most 380 ps of path.
     - placed timing at SS, with the ``in_*`` paths and each adder stage, recorded in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The plan did not say what disabling a flow does to the contributions and partial sums it holds, so a
       flow enabled again could use stale state.
     - high
     - A falling enable drains the flow and clears its state, and FLOW_CLEARING shows when that is done.
     - ``+test=disable``
   * - SR-2
     - The latency figures ignored bank-port conflicts between arriving beats, node reads and result writes.
     - high
     - One ingress write queue a side, queue heads ahead of node reads, and a limit of 22 cycles for every
       arrival order. The model gives at most 22 over all 40,320 orders.
     - ``+test=latency``, and every arrival order in the model
   * - SR-3
     - The plan did not say when accepted bits clear relative to the result, so the duplicate check was
       undefined for a beat sent right after its result.
     - medium
     - Accepted bits of a (flow, beat) are released by the ``out_*`` transfer of its result, and a beat captured
       at that edge or earlier is checked against the old bits.
     - ``+test=dupwindow``
   * - SR-4
     - The fallback of a second write bus a side would take about 86% of the M6 tracks over the inner macros.
     - medium
     - The second write bus is dropped. If the single buses miss 64 cycles, results are kept longer in
       registers instead, after the model has shown it.
     - the model's bank and bus use, and ``+test=workload``

The model shows that the rules as now written miss 64 cycles for one flow alone (84 cycles) and for 16 flows
sending in step (75.5 cycles beat-major, 66.3 rank-major). The changes that the model shows to reach 64 are
given in *Bitterroot ARE specification*, section Throughput. These are open until the bench confirms them.
