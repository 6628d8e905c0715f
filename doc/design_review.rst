Bitterroot ARE design review
============================

The plan was reviewed twice before design work, each time against the requirements and the plan alone. Each
row below gives a case that the plan failed, its severity, the change made or the reason for none, and the
testbench run or run record that covers it. Testbench runs are named by their ``+test`` argument (``make
sim-NAME``), run records by their title, and the model's figures come from ``python3 model/are_model.py
--report``. The rules and figures named in the fixes are those of *Bitterroot ARE specification* as built.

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
     - Result register and a 3-deep history at the adder, node done 2 cycles after issue, and each operand
       taken from the bank, the result register or the history. Every back-to-back order now takes 21 cycles.
     - ``latency``, and all 40,320 orders in the model
   * - DR-2
     - One flow repeating 8-rank, 8-beat allreduces could issue only every other cycle, 96 to 112 cycles an
       allreduce.
     - high
     - Four registered candidates a flow, two for each beat parity, taken from the oldest unreleased beat,
       and the node in the issue register is skipped. One flow takes 64.0 cycles.
     - ``single`` (beat-major part) and ``workload``, and the model's single-flow run
   * - DR-3
     - A 4-rank flow with ``out_ready`` low filled the egress credits, and a chained final node could neither
       issue nor keep its operand, so a beat was lost or the flow hung.
     - high
     - Every non-final result is written at a slot reserved at issue, and only a write whose consumer has
       issued within 5 cycles is cancelled.
     - ``mixed``, with ``out_ready`` low for long stretches on 4- and 8-rank flows
   * - DR-4
     - A beat sent twice under bank contention queued two writes, and the second copy was used without a
       count.
     - high
     - Accepted bit set by the tag check for the duplicate test, stored bit set by the write command for
       readiness.
     - ``errors`` and ``dupwindow``
   * - DR-5
     - An ingress write and a result write could both join a bank's queue while a read took the bank, and the
       lost write hung the flow.
     - high
     - Result writes use reserved slots and take the side's write bus first, so only ingress writes queue.
       ``in_ready`` falls from a register while a queue of 14 entries could not take every beat still in
       flight.
     - ``mixed`` with one side loaded and ``out_ready`` low, the overflow assertion in the RTL, and the
       model's even-flow run
   * - DR-6
     - A minimum-length core reset left the valid bits of a gated, full egress FIFO set, and stale beats left
       after reset.
     - medium
     - The synchronized reset is ORed into every clock-gate enable.
     - ``resets`` with the FIFO full, and the four-state check of control outputs after reset
   * - DR-7
     - A core reset during an AHB read cleared the acknowledge and read data while the fabric still saw the
       acknowledge, and the fabric returned reset data with OKAY.
     - medium
     - The handshake payload registers have no reset, and the outcome of a reset in each step of the
       handshake is specified.
     - ``resets``, a reset of each side in each cycle of a read and a write
   * - DR-8
     - A synchronizer on ``hresetn`` kept the slave in reset during the first address phase, which AHB-Lite
       cannot stall. The same delay kept ``in_ready`` and ``out_valid`` high for 2 to 3 cycles after ``rst_n``
       fell.
     - high
     - ``hresetn`` is deasserted synchronously by the system and used directly, and the core ports' behaviour
       within the synchronizer delay is specified.
     - ``resets`` and ``ahb``, an access in the first cycle after each reset
   * - DR-9
     - With bank index ``{f0^b0, parity}`` both operands came from one side, and about 1,130 nets crossed an
       inner macro on M6, 110% of its tracks.
     - high
     - Bank index ``{parity, f0^b0}``, parity-0 banks west and parity-1 banks east, and one read and one write
       bus a side. About 690 nets now cross the busiest inner macro, 53% of its 1,312 M6 tracks.
     - run records *First global route* and *Global route overflow at the center's ends*
   * - DR-10
     - The sizing rule could choose 4 lanes, which take 112 cycles an allreduce against 64.
     - medium
     - ``LANES = 8`` is signed off, and the trial synthesis records the cell counts at 4 and 8 lanes.
     - run record *First synthesis*, and every testbench run at ``LANES = 4`` (``make sim-lanes4``)
   * - DR-11
     - The flop overhead was taken as too small, leaving 790 ps a stage instead of 736 ps.
     - low
     - Every stage is budgeted at 736 ps, and the ingress register sits at the pins with at most 380 ps of path.
     - run record *First placed timing*, with the ``in_*`` paths and each adder stage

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
     - The plan said nothing of what disabling a flow does to the contributions and partial sums that it
       holds, so a flow enabled again could add stale partials to new contributions.
     - high
     - A falling enable drains the flow and then clears its state, and FLOW_CLEARING shows when that is done.
     - ``disable``
   * - SR-2
     - The plan's latency of 19 to 20 cycles ignored bank-port conflicts between arriving beats, node reads and
       result writes, which add cycles in some arrival orders.
     - high
     - A fixed port schedule (result write, then queue head, then the arriving beat, all ahead of node reads),
       one ingress write queue a side, and a limit of 22 cycles for every arrival order. The model gives 21 in
       all 40,320 back-to-back orders and at most 22 with gaps.
     - ``latency``, and every arrival order in the model
   * - SR-3
     - The plan did not say when the accepted bits of a (flow, beat) clear against its result, so the
       duplicate check of a beat sent right after the result was undefined.
     - medium
     - The ``out_*`` transfer of the result releases the bits one edge later, and a beat captured at that edge or
       earlier is checked against the old bits.
     - ``errors`` (its ``dupwindow`` part)
   * - SR-4
     - The plan's fallback for throughput, a second write bus a side, would not remove bank conflicts and
       would take about 86% of the M6 tracks over the inner macros.
     - medium
     - The fallback was dropped. The model first measured the bank schedule, and the design then met 64
       cycles with deeper ingress queues (14 entries a side) and candidates taken from the oldest
       unreleased beat.
     - the model's bank and bus use, ``workload`` and ``single``

Review of the first layout
--------------------------

The routed layout of the frozen RTL and its records were reviewed against the requirements. Each row gives a
finding, its fix, and the run or record that covers it. The RTL changes that these rows name were made after the
RTL freeze, each with its row as the reason.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - The throughput figure counted cycles per 64 accepted ingress beats. Queued and arriving beats write
       ahead of node reads, so the ingress ran at 64 cycles while completions followed at about 66.8 in the
       same window of the ``workload`` run, which also used a random rank order instead of the sustained
       order.
     - high
     - The model and the testbench measure in steady state, over a window with as many contributions held at
       both ends, and take the slower of the ingress and completion rates. ``workload`` now sends the
       sustained order (ports in turn) and measures 64.00. The random order measures 64.80 (64.52 in the
       model), a listed miss caused by fewer forwarded operands and cancelled writes in that order. No
       microarchitecture change was made, because the sustained order meets the limit.
     - ``workload``, ``workload_random``, the model's report, *Bitterroot ARE specification* (Throughput)
   * - LR-2
     - The reason given for the sign-off command's failing gate simulation was not shown by a run.
     - medium
     - Traced in the simulator's generated model: one XOR net of the routed netlist, the D input of
       ``u_ingress.beat_half``, was computed only at time zero, because the bench's classes wrote the inputs
       through the virtual interface, so every ingress beat went to the wrong bank. The design needs no
       change. The bench now drives the inputs from module code, and the command's gate simulation, power and
       drop checks run and pass.
     - run record *Gate simulation of the routed netlist*, the sign-off's ``gatesim``
   * - LR-3
     - The RTL read the tracker's operand flags by a computed node index and wrote the 14-entry write queues'
       valid bits with 4-bit pointers, so the equivalence reference held an unknown and the check let it take
       any value.
     - medium
     - Both are loops over the array's own entries (RTL change). A lint run with every warning on is in CI,
       and the equivalence checks run with the RTL's unknowns no longer free and fail on any unknown in the
       reference.
     - ``make lint``, ``make ci-equiv``, ``make routed-equiv``, run record *Indexes of the RTL in range*
   * - LR-4
     - The one-cycle issue target had no measurement, and a fault in the grant logic passed every run.
     - medium
     - The interface states the issue order where the ports show it, the ``issueorder`` run checks next-cycle
       issue and the round robin, and the fault now fails it. The issue path is timed at SS on the sign-off
       run's own layout and constraints.
     - ``issueorder``, ``make issue-path``, *Bitterroot ARE interface* (Issue order)
   * - LR-5
     - The planned size of about 50,000 placed cells was not reconciled with the 66,662 synthesized and 83,031
       placed cells.
     - low
     - The specification's size section derives the synthesized count unit by unit, and a run record counts
       the placed cells by class, with the hold buffers by the pins they serve.
     - run record *Cell count by class*, *Bitterroot ARE specification* (Size)
   * - LR-6
     - The power check's feed points repeated the M9 strap positions by hand, so a change of the grid pitch
       would have left them off the straps.
     - medium
     - A generator writes them from the grid settings and the outline, and the floorplan check fails when they
       differ from its output or leave the DEF's straps.
     - ``make ci-floorplan-check``, ``make power-sources``

Review of release 1.0
---------------------

The released layout and its documents were reviewed against the requirements. Release 1.1 answers each row
without an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - 7,519 hold buffers (9.4% of the placed cells) and 6,676 repair buffers, each costing area, leakage and
       power in all eight engines, with a cause shown only for the scan inputs.
     - medium
     - The cause of each group was read on the released layout. The scan chains are reordered along the clock
       tree, the SRAMs are clocked three buffer delays early, hold repair may use delay cells, and the scan
       enable gets a tree of its own, and placement and setup repair give spare slack back for area. 724 hold
       buffers remain, 561 of them on the ingress register, whose need comes from its budget and the 5% derate.
     - run records *Hold and repair buffers of release 1.0*, *Hold buffers taken out at their causes* and
       *Release 1.1: cell area and hand-off check at every corner*, ``make cell-count``, the sign-off goals on
       ``placed_cells`` and ``cell_area_um2``
   * - RR-2
     - The README named a tag that the repository does not hold.
     - low
     - Releases are named by commit in a table of releases, now in *Bitterroot ARE releases* (section
       *Releases*), and the README names the current one.
     - *Bitterroot ARE releases* (Releases), the README's status
   * - RR-3
     - The integration notes explained the gap between the command's 99.42 mW and the earlier own 61.72 mW by
       the SRAM model's internal power, while the command adds 5 mW to each SRAM on top of the model.
     - medium
     - The notes split the command's power into the model's figure, the added 40 mW and the logic, and say
       which to take for the drop budget and for the envelope.
     - *Bitterroot ARE integration notes* (Power at TT)
   * - RR-4
     - Leakage was reported at TT only, while the switch's envelope is for hot idle.
     - medium
     - Leakage is reported at SS (100 C) too, before and after the Vt recovery, the SRAM part marked as an
       estimate.
     - ``make vt-mix``, the hand-off Vt report
   * - RR-5
     - The timing models were compared with the block at SS only, so the FF model that the switch's hold check
       reads was never compared.
     - medium
     - ``make handoff-check`` compares the functional models at TT and FF too, setup and hold, and fails on a
       damaged FF model. The stand-alone constraints are written for each corner, since the budgets' reference
       register is chosen at the corner being timed, and the check credits each port with its own common clock
       path.
     - ``make handoff-check``, run record *Release 1.1: cell area and hand-off check at every corner*

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - The plan said that timing repair may add SLVT cells, while every stage of the flow bars them, so the
       document did not state the rule that the layout follows.
     - low
     - The plan and the integration notes state the rule: synthesis and every repair use RVT and LVT only,
       because the block closes without SLVT and an SLVT cell leaks about 10 times as much as its LVT twin at TT.
     - ``DONT_USE_CELLS`` in the flow settings, ``make vt-mix``

Review of release 1.2's bank port schedule
------------------------------------------

The changed sections of the plan (the queue head's wait, the stored bit of a queued contribution, the ``in_ready``
walk and the 10-entry queues) were reviewed against the requirements and those sections alone, with a cycle walk
of the plan's rules for one 8-rank, 1-beat flow written by the reviewer.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - QW-1
     - One flow at 8 lanes, beats of ranks 3, 7, 5, 2, 6, 4, 1, 0 with gaps 0 4 0 0 0 0 3 0 before them, takes
       23 cycles. n5 is taken before n0 at e0+3, the result writes of n3 and n1 then hold n0 until e0+6, and n5's
       write holds n4's read at e0+10. This misses the plan's own margin of 22 cycles, not the requirements'
       24. The schedule of release 1.1 gives the same 23 cycles, so the case is older than the change.
     - high
     - No RTL change in this release. The plan states the worst order found and a margin of one cycle to the
       requirements' limit. Taking the lowest ready node first gave no case above 22 in the reviewer's walk,
       but it changes the candidate order that the throughput figures rest on, and it was not tried in the
       model.
     - the model's latency report (this order, and 50,000 random orders with gaps), testbench run ``latency``
   * - QW-2
     - The stored bit of a queued contribution was set "at the first edge at which it is the head". Read as the
       state after the previous head leaves, a head blocked by result writes would be marked stored without
       holding its bank, and a node of its flow could read the slot before the write landed.
     - medium
     - The rule is given in command-edge terms (the edge of the head's write or of its first wait), and a head
       whose stored bit is set holds its bank against its own flow until it writes. The RTL sets the bit from
       the head's write or wait and asserts that a head never waits for its own flow.
     - ``make sim`` (every run at 8 and 4 lanes), the model's check that no step-0 node issues before its
       contributions are written, seen to fail on a damaged schedule (``make model-check``)
   * - QW-3
     - The egress credits did not say that a final node in the issue register already holds a credit, so six
       final nodes could issue one a cycle with ``out_ready`` low, and the stated period of 9 cycles a credit
       was one short.
     - medium
     - The plan states that the next final node needs a count of 2 or more while the issue register holds a
       final node, which the RTL always did, and gives the period as 10 cycles. Five credits are still enough.
     - testbench run ``issueorder`` (several flows sent while ``out_ready`` is low), the RTL's assertion on
       issue without credit
   * - QW-4
     - At ``LANES = 4`` the plan gave no distances for dependent issue, forwarding, cancellation and result
       writes.
     - medium
     - The forwarding section gives each distance at ``LANES = 4``.
     - ``make sim-lanes4``, ``python3 model/are_model.py --report --lanes 4``
   * - QW-5
     - The size table and the list of changes still gave 14-entry queues, the throughput text still had every
       queued beat write ahead of node reads, two diagnosis figures matched no row of the table, and the
       latency table gave one order of the step-0 nodes for every arrival order.
     - low
     - The text is brought up to the change, the diagnosis figures are marked as release 1.1's schedule, and
       the latency table gives the edges that every order shares.
     - *Bitterroot ARE specification*

Review of release 1.3's spare cells and ECO
-------------------------------------------

The spare cells of release 1.3's base layout and its metal-only ECO, which adds the REVISION register, were reviewed
against the requirements (deliverable, verification and sign-off, and the ECO paragraph among them). The review read
*Bitterroot ARE specification*, sections *Spare cells*, *Queue depths* and the throughput figures that *Queue
depths* repeats, and *Bitterroot ARE interface*, section *Registers*. It also read the ECO's RTL and testbench
patches, its gate-level patch and stage, the spare stage and the sign-off configuration ``are_eco``, and the run
records *Spare cells in the base layout*, *Metal-only ECO: the REVISION register* and *Queue depth in the beat-major
order of 16 flows (model)*. Both patches were applied to a copy of the frozen sources and apply without offset or
fuzz. The distances and loads in the rows below were measured on a routed base DEF of release 1.3, whose largest
distance to a spare (25.974 um) is that of run S1, with short scripts that are not in the repository and that use
the spare check's own distance code. The model's report was run once and gives 68.44 cycles per allreduce over 128
allreduces for the beat-major order of 16 flows, as the specification does. No layout, simulation, equivalence check
or sign-off was run for this review. The REVISION semantics, its decode of word 9 and the patched read data agree
with the interface's rules (writes ignored with OKAY, bits 1:0 of the address ignored, words 0x28 to 0xFC read 0),
and no case was found in which the gate-level patch differs from the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SE-1
     - A state bit built on a spare flop by the specification's method, its clock pin moved from the tie net to
       the nearest leaf net, fails the ECO's own checks. ``are_eco`` keeps ``clock_tree`` frozen, and that item
       compares the tree's sinks. The floorplan check and the scan shift run pass over only flops clocked from a
       tie cell, so the clocked flop is a scan flop on no chain. Stitching it needs a scan enable, and 473 of the
       558 scan enable nets that reach flops in the base already carry 32 loads, the constraints' fanout limit.
     - medium
     - None in release 1.3: the REVISION ECO uses no flop, and the scripts and the configuration stay as they
       are. The specification (*Spare cells*) now says that such an ECO stitches the flop into a chain of its
       clock, takes its scan enable from a leaf with fewer than 32 loads or through a spare buffer, writes the
       chain list again, and drops ``clock_tree`` from its frozen items with a reason.
     - The ``clock_tree`` item of the frozen check, the floorplan check and the scan shift run, which reject
       such an ECO as they stand (read, not run). No ECO with a flop has been run.
   * - SE-2
     - The specification said that a spare flop's 0.48 fF moves its leaf by well under a picosecond and that
       hold is checked on the new paths. It left out the wire. The spare flops of clusters 08, 39 and 43 (the
       bottom of the channels of banks 1, 3 and 2) lie 45 to 48 um from the nearest pin of any flop's clock
       leaf, and 30 of the 94 lie more than 10 um from one. At the layout tool's 0.145 fF per um of clock wire,
       48 um adds about 7 fF. By the kit's Liberty files that delays the nearest leaf of cluster 43 (a ``BUFx12f``) by
       about 4 ps at SS, and a ``BUFx4`` leaf (399 of the 982) by about 12 ps at SS and 5 ps at FF. Every
       register of the leaf moves, while the base's worst hold slack is +10.2 ps at FF.
     - medium
     - None in release 1.3: no flop is used. The specification now counts the wire, asks for a spare flop a
       few um from its leaf where there is one, and has every path of the leaf timed again.
     - The ECO's ``slack`` check at every corner, once an ECO uses a flop. The distances come from this
       review's measurement of the base DEF.
   * - SE-3
     - The specification sized a cluster for a register ECO that puts "an OR into one bit" of the read data. A
       new read-only word takes an OR into every bit that reads 1 and two AND2 for its decode. REVISION, with
       three bits at 1, took two AND2 and three OR2 where a cluster holds one and two. They came from clusters
       01, 02 and 03, three of the control strip's four, and bit 8's OR2 lies 26.7 um from the centre of its
       pins. The strip keeps two AND2 and five OR2 for the next register ECO.
     - low
     - None in release 1.3: the spare set lies in the base layers. The specification now says an OR for every
       bit at 1, what REVISION used and what is left, and that a NOR2 and an inverter stand in for an OR2 (six
       NOR2 and twelve ``INVx2`` remain free in the strip).
     - Run record *Metal-only ECO: the REVISION register* (spare assignment)
   * - SE-4
     - The spare check measures from the rows to the nearest spare cell of any type, tie cells included, so its
       25.97 um does not bound the distance to a gate that an ECO can use. Measured per type on the base DEF,
       ``AND2x2``, ``AOI21x1``, ``BUFx2``, ``BUFx4``, ``INVx2``, ``NAND2x1``, ``NOR2x1`` and ``OR2x2`` lie up to
       30.56 um from the core's top row in the center, at up to 70 sampled points over 30 um. The point lies
       between clusters 23 and 26, and the spare stage placed cluster 26's lower row about 4.5 um east of its
       centre.
     - low
     - None in release 1.3: the excess is 0.6 um and the clusters lie in the base layers. The specification now
       says what the check measures and that the nearest spare of one type can lie a cluster's width farther.
     - ``make spare-cells`` (any type), this review's measurement per type
   * - SE-5
     - The ECO's own ``revision`` run is the only one that writes 0 to REVISION, reads a byte at 0x25 and reads
       the aliases of word 9 in bits 4 and 5 (0x64, 0xA4, 0xE4). It runs in neither ``make signoff`` nor CI, and
       neither do the check that it fails on the frozen RTL and its run on the patched netlist. The run record gives
       no result for any of them. The sign-off's twelve runs read the aliases in bit 1 and in bits 1 and 2 only
       (0x2C, 0x3C), so a decode that ignored bit 2, 4 or 5 would pass them.
     - low
     - The sign-off allows twelve bench runs, so ``revision`` stays out of the sign-off's bench. The ECO's own
       checks in ``make signoff`` now run ``make eco-sim`` (all 13 runs on the patched RTL), ``make
       eco-sim-base-revision`` and ``make eco-gate-revision``. A decode fault is also caught by the ECO's
       ``equiv`` against the patched RTL. The ECO stage no longer checks the words itself.
     - ``revision`` in the ECO's own checks, run record *Release 1.3 sign-off*
   * - SE-6
     - *Queue depths* gave 64.00 cycles per allreduce "from 15" entries in the beat-major order of 16 flows,
       while the run record gives 64.06 at 17. The throughput text called 68.44 the settled figure at 10
       entries, while 68.44 is the report's 128 allreduces and the order settles at 68.50 over 768 and 1,536.
     - low
     - The specification gives the exception at 17 and both figures at 10 entries.
     - Run record *Queue depth in the beat-major order of 16 flows (model)*
   * - SE-7
     - The specification kept 10 entries because "no source sends" the beat-major order of 16 flows, but neither
       the requirements nor *Bitterroot ARE interface* rule that order out. A sender that keeps every sender rule
       of the interface and offers 16 flows in turn, beat-major, gets 68.50 cycles per allreduce in the model,
       4.5 cycles over the stated 64.
     - low
     - None in release 1.3: the RTL is frozen. The specification now rests the depth on the requirements'
       measure, the sustained workload, and gives 68.50 cycles for that order.
     - ``workload`` and ``workload_random`` with the sign-off's goal of 64 cycles. The beat-major order of 16
       flows is held to no limit.

Review of the 1.1875 GHz speed grade
------------------------------------

The plan's section *The 1.1875 GHz speed grade* was reviewed against the requirements and the plan alone. The
first rows below come from the review of its first draft, and the rows after them from a second review of the
section as written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The draft gave ``out_*`` 842 - 375 - 25 - 124 = 318 ps from a register and no SLVT. The binding ``out_*``
       path runs from ``out_ready`` to the enables of the egress entries' clock gates, a gating check whose clock
       arrives a tree level ahead of the registers, with the 5% derate on the whole latency. Timed at 842 ps, the
       1.0625 GHz layout misses it by about 50 to 95 ps.
     - high
     - The plan budgets the gate enables at 196 ps from the pin. The gates were already clocked from the leaf
       nets and copied for each slice of 64 registers; timing-driven repair at 842 ps puts the ``out_ready``
       cone into SLVT (eight cells). The 375 ps outside delay stays. The 1.0625 GHz layout timed at 842 ps misses
       the gate enables by 49.5 ps and ``fifo_count`` by 58.6 ps; the grade passes them with 21.8 and 12.9 ps
       (flow timing, routed).
     - ``make path-classes`` on both layouts (``out_ready`` paths listed), sign-off ``slack`` of ``are_fast``
   * - SG-2
     - The constraints wrote the crossing and ``rst_n`` bounds as 941 ps literals, so the grade's crossings
       would be bounded to 941 ps and its shift-mode worst path would read about 99 ps too well.
     - medium
     - ``constraints/are_grade.sdc`` sets the core period once for each grade, and every bound is taken from
       it. The grade's longest ``set_max_delay`` is 842 ps, the 1.0625 GHz grade's 941 ps.
     - Sign-off ``sdc`` figure ``max_delays_ns`` of each level
   * - SG-3
     - The plan's figures were those of release 1.3 and an older draft (LVT 14.5%, the lanes 9,200 cells),
       while release 1.3 has 13.55% LVT and the lanes are 5,778 cells.
     - low
     - The plan quotes 13.55% and 5,778 cells and gives the grade's SLVT cells by unit.
     - ``make vt-mix`` of ``are_fast`` (SLVT cells by unit)
   * - RR-1
     - The README was 18 kB, while the requirements ask for a short README that opens with the design, one
       small layout picture and a table of targets against results.
     - low
     - The README keeps the design, the picture, the status with one line per open item, the targets and the
       build commands. The releases, building an earlier release, the metal-only ECO's steps and the open
       items' detail moved to *Bitterroot ARE releases*.
     - The README itself
   * - RR-2
     - The metal-only ECO stage was 743 lines and carried its own bit-parallel netlist simulator to find the load
       enable and check the patch, while the equivalence check and the gate simulation prove the ECO.
     - low
     - The stage finds the load enable by the netlist's structure (every bit's D input traced to the term that
       holds the enable, all bits agreeing on one net and sense) and checks no function (528 lines). The spare
       assignment, the ECO's DEF and its netlist are byte-identical to release 1.3's, 22 nets are rerouted, and
       the frozen and equivalence checks pass.
     - ``make metal-eco``, ``make eco-routed-equiv``, sign-off ``frozen`` and ``equiv`` of ``are_eco``
   * - SR-1
     - The section claimed SLVT covers the 60 to 65 ps that register paths miss at 842 ps, with no routed slack
       by class. A path of 705 ps of logic that must end 50 ps inside the edge needs a 16.3% cut, about what an
       all-SLVT path gains at the section's 15 to 20%, and no fallback was named.
     - high
     - The section gives the routed worst slack by class (adder stages +31.7 ps, write-queue gate enables +33.9
       ps, issue +34.0 ps, flow timing at SS) and says that no stage can be added (3 cycles: 24 in the bench, 26
       in the model's worst order). The 50 ps margin is that of the routed repair, which ends where it can.
     - ``make path-classes GRADE=fast``, sign-off ``slack`` of ``are_fast``, run record *Layouts of the
       1.1875 GHz grade*
   * - SR-2
     - The gate enable budget of 196.7 ps and an arrival of 156 ps leave at most 40.7 ps, while the section
       reported 64.4 ps, and no hold slack of the cone was given.
     - medium
     - The 196 ps and 180 ps were the first layout's. The routed grade's gate clock arrives 158 ps ahead of the
       reference register, OCV included, so the budget is 216 ps and the slack 60 ps (64.4 ps with the gate's 63
       ps setup). Hold of the cone is in the sign-off's hold check.
     - ``make path-classes GRADE=fast`` (``out_ready`` paths), sign-off ``slack``
   * - SR-3
     - The ``out_ready`` to register row took 31 ps of setup where the plan uses 38 ps with OCV, and the gate's
       65 ps setup without OCV.
     - low
     - The table uses 38 ps (404 ps) and 68 ps.
     - The section's table
   * - SR-4
     - The section gave neither the grade's leakage before and after the recovery nor its full Vt shares, while
       its 5,148 SLVT cells leak several times the 1.0625 GHz grade's LVT cells.
     - medium
     - The section gives the shares (81.53% RVT, 11.28% LVT, 7.19% SLVT) and the leakage at TT and SS before and
       after for both grades, and eight engines' figures for switch integration, since the requirements give no
       figure for the hot-idle envelope.
     - ``make vt-mix`` of ``are_fast``, hand-off Vt-mix report
   * - SR-5
     - The requirements ask for one block at 1.0625 GHz, and a miss of the added level ``are_fast`` would block
       the sign-off of the required block.
     - medium
     - None. The grade is a release target of its own with locked limits. Each level has its own verdict, and
       the 1.0625 GHz levels keep theirs whatever the grade's is. A setup miss of the grade stays listed under
       ``are_fast`` alone.
     - ``make signoff`` (a verdict a level)
   * - SR-6
     - The grade has no REVISION ECO, so two bins of one part read differently at 0x24.
     - medium
     - None in the layout: the grade is the RTL of release 1.2 by the release's scope. *Bitterroot ARE
       interface* and the integration notes state that the grade reads 0 at 0x24.
     - ``ahb`` run on the grade's netlists (sign-off ``gatesim``), which reads 0 there
   * - SR-7
     - The 2.96% IR figure came from the grade's first layout, before the repair margin rose to 50 ps, and
       0.04 points remain to the limit.
     - medium
     - The IR drop and the Vt mix are measured again on the final layout by its sign-off, and the README gives
       that run's figures. The SLVT table is from the final layout.
     - Sign-off ``ir`` and ``make vt-mix`` of ``are_fast``
   * - SR-8
     - The grade's RVT list left hold buffers out, so hold repair could place SLVT buffers.
     - low
     - Hold repair takes RVT delay cells and buffers, and all 659 hold buffers of the routed grade are RVT. The
       section says so.
     - ``make cell-count`` of ``are_fast``
   * - SR-9
     - Synthesis places 8,797 SLVT cells and the routed grade keeps 5,148, so "SLVT only where a path needs it"
       did not hold, and hold is repaired before the recovery.
     - low
     - The section no longer makes that claim. A synthesis with RVT and LVT alone (attempt 0) missed by 23.9 ps
       after routing. Hold is timed again after the recovery, which refuses a miss.
     - Run record *Layouts of the 1.1875 GHz grade*
   * - SR-10
     - The section did not say what an unset or misspelled ``ARE_GRADE`` does, named two make variables, and
       left the shift mode's uncertainty unstated.
     - low
     - An unset grade is the 1.0625 GHz grade and any other value stops the constraints with an error.
       ``GRADE`` chooses the build, and ``PATHS_GRADE`` only times a layout against another grade's clock. The
       shift mode keeps 300 ps, and the hand-off constraints are written out resolved for each grade.
     - ``make signoff-early-fast`` in CI, hand-off constraints

Review of the dense outline
---------------------------

The plan's section *The dense outline* was reviewed against the requirements and the plan alone, twice: its
first draft (rows DD-1 to DD-4), and the section as written (rows DN-1 to DN-11). Row RR-3 comes from the review
of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DD-1
     - The outline was fixed by arithmetic alone. At 65% the center's routed density would be about 73%, equal to
       a placement density with no headroom, while the base at 54% already ends global routing over its reduced
       capacity, with its tightest window inside the center.
     - high
     - The outline was chosen by a trial at 60%, 62.5% and 65%, placed, routed globally and routed, each with its
       placement density 0.05 above the center's measured density, and fixed at 62.5%. The level's
       configuration holds it by a goal of its own, under the ceiling of its limits.
     - Run record *Trial of the dense outline*, sign-off ``goals`` of ``are_dense``
   * - DD-2
     - The IR estimate scaled the banks' drop, while each M9 strap carries mostly its own column's current, so
       the drop that grows is the center's, and wider M8 straps could not reach it.
     - medium
     - Each candidate's drop was measured routed. The worst point stayed at an SRAM of bank 2 in every run, and
       the center's drop on VDD rose from 1.59% in the base to 2.04% to 2.39%, so no stacks were added and the
       grid is the base's.
     - ``signoff run --only ir`` on each trial layout, sign-off ``ir`` of ``are_dense``
   * - DD-3
     - The utilization rule took the frozen netlist of 14-entry queues (22,498 um2), not release 1.2's netlist
       that is laid out (21,331 um2 with scan twins), so a 65% outline would have been 62%.
     - medium
     - The rule uses release 1.2's synthesized netlist, and the plan and the settings name it.
     - ``make floorplan-check`` of ``are_dense`` (outline and utilization against the settings)
   * - DD-4
     - "The same recipe" barred SLVT, while "SLVT only if needed" allowed it, and the 1.1875 GHz grade's
       SLVT raised leakage at TT 3.8 times.
     - low
     - SLVT stays barred in synthesis, placement, the tree and the routed repair. No path needed a named swap, so
       the routed netlist has no SLVT cell, and the leakage is given before and after the recovery.
     - ``make vt-mix`` of ``are_dense``
   * - RR-3
     - The flow reads the port budgets with both corners loaded, so their reference register sits between the
       corners' mean arrivals and a port path reads better in the flow than in sign-off. The 1.1875 GHz grade
       covers it with a 50 ps repair margin.
     - medium
     - The dense outline's settings set ``FLOW_BUDGET_CORNER`` to ``slow``, and its stages take the reference at
       the slow corner alone, as the sign-off does, with the base's 30 ps margin. The released levels keep their
       settings, and the base's and the 1.1875 GHz grade's layouts rebuilt byte for byte with the changed
       constraints. The flow's mean clock arrival at SS stands 1.3 ps from the sign-off's reference.
     - One port path in the flow and in the sign-off, run record *Layout of the dense outline*
   * - DN-1
     - The dense outline departs from the requirements' outline (54% at RTL freeze, about 5:1) without saying
       so, and the die ceiling of 37,710 um2 had no source in the plan.
     - high
     - The section states the departure: the level is a derivative requested after the freeze, with limits of
       its own that cap the die at the 60% outline, and the base keeps the requirements' outline. The table
       gives the base's utilization by the same rule (51.2%).
     - Sign-off ``goals`` of ``are_dense`` and of ``are``
   * - DN-2
     - The table gave 37 spare clusters at 62.5%, while the base's rule needs six center columns there, 38
       clusters, or a point lies 30.8 um from a cluster.
     - medium
     - The layout has 38 clusters (six columns of three in the center), and the section says so. The largest
       distance from a row to a cluster is 25.65 um on the placed layout.
     - ``make spare-cells`` of ``are_dense``
   * - DN-3
     - The trial's criteria leave out detailed routing and routed timing, the results may not be monotonic, and
       no outline is left if 60% fails.
     - medium
     - Every candidate routed without a violation and met setup and hold in the flow, which the section now
       says. The results were not monotonic (60% missed two criteria by 2 tracks and 0.46 ps, 62.5% met them),
       and the rule was applied as written. A miss at 60% would have stood as the derivative's open item.
     - Run record *Trial of the dense outline*
   * - DN-4
     - The overflow reference of 42 tracks contradicted the 67 tracks of the plan's *Power grid*.
     - medium
     - The section names the base run and the measure (release 1.3's base layout, tracks over the reduced
       capacity at the end of global routing, 42 on 41 edges); the 67 tracks were an earlier layout's.
     - Run record *Trial of the dense outline*
   * - DN-5
     - The 3% limit is shared with the switch's grid, and the dense engine puts the same current into 82% of the
       length of the switch.
     - medium
     - The 3% is the block's share, as in the base limits. The section and the integration notes state the
       dense engine's 22% more current per micrometre of crossbar for the switch's grid, and the README gives
       the level's own drop.
     - Sign-off ``ir`` of ``are_dense``, *Bitterroot ARE integration notes*
   * - DN-6
     - The section did not say what switch integration receives from ``are_dense``: its pins, supply pins and
       ``REVISION`` differ from the released 1.0625 GHz views.
     - medium
     - The integration notes give the dense outline's views (``make handoff-dense``), its pin span, its 36 and
       36 M9 supply pins and ``REVISION`` reading 0.
     - ``make handoff-check-dense``, *Bitterroot ARE integration notes*
   * - DN-7
     - The floorplan log reads 0.7 points above U, not 1.1, and the rounding to sites was not stated.
     - low
     - The section says 0.6 to 0.7 points (1.1% of the area) and that the width is rounded down.
     - ``make floorplan OUTLINE=dense`` log
   * - DN-8
     - The center density was given as 71% and as 72% at 62.5%, and 78% at 65% where the inputs give 79%.
     - low
     - The table gives the trial's measured routed densities (65%, 72%, 79%), and the placement density names
       the round that it came from.
     - Run record *Trial of the dense outline*
   * - DN-9
     - The base's SRAM read slack after placement was +216.8 ps here and +370 ps in *Timing budget at SS*, and
       neither was marked as an estimate on a typical-only SRAM view.
     - low
     - The section names release 1.3's base layout for +216.8 ps (the +370 ps is an earlier layout's) and
       marks both as estimates.
     - ``make path-classes`` of both layouts
   * - DN-10
     - The claim that a port path reads up to 20 ps better with both corners disagreed with the plan's one
       measured case, in which the slow corner alone read 13.9 ps worse than sign-off.
     - low
     - The claim was dropped from the section. The flow and the sign-off are compared on one port path of the
       dense layout.
     - Run record *Layout of the dense outline*
   * - DN-11
     - SLVT was "barred in every repair" and "allowed as named swaps", and the mix's counting was not stated.
     - low
     - The section says that no swap was needed and the routed netlist has no SLVT cell, and that the mix counts
       the spare cells, as in the base.
     - ``make vt-mix`` of ``are_dense``

Review of the repairs of release 1.5
------------------------------------

The changed text of the plan and the interface (release and clearing with stale results, the ports in a core
reset, the timing of ``scan_en`` in mode ``shift``, and the register transfers) was reviewed against the
requirements, the plan and the interface alone. The first row is the repair's draft, which tapped the reset
synchronizer's first stage for the port registers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RP-1
     - A result that leaves one edge after clearing ends, or a FIFO head that moves into the ``out_*`` register
       at that edge, was not said to be marked stale, so its release could clear the new round's first
       contribution and wrap the flow's count.
     - high
     - The section says that the mark covers every result of the flow in the FIFO, in the ``out_*`` register,
       moving into it or leaving at that edge, and that the tracker ignores the flow's releases at the edge
       after clearing ends.
     - ``disable`` holds results across one, two and three clearings, and sweeps the transfer over 40 edges
       around the end of clearing, from the ``out_*`` register and from the FIFO. The sweep failed with either
       half of the mark taken out of a copy of the RTL.
   * - RP-2
     - A release at the edge at which clearing ends wanted the count at -G and the scan start at b+1, and
       clearing wanted both at 0. The winner was not stated.
     - low
     - The section says that the clearing overrides the release.
     - ``disable``
   * - RP-3
     - The interface said that every result releases its bits, so a verifier would expect a stale result to
       release too.
     - low
     - *Rules for the sender* and *Requests that meet* say that a result of a cleared flow releases nothing and
       still counts in RESULTS.
     - ``disable``
   * - RP-4
     - A clearing flow's lone queue head waits for ops of other flows that read its bank. With 15 flows in
       backlog on that bank, FLOW_CLEARING stays high for more than 100 cycles, against the interface's 32.
     - medium
     - None in this release, which repairs only the faults that it names. The case stands as an open item.
     - Not covered: no run holds a lone head of a clearing flow against such a backlog.
   * - RP-5
     - The draft fed the first stage of the reset synchronizer to the ``in_ready`` and ``out_valid`` registers.
       When ``rst_n`` falls within an edge's aperture, a late-resolving first stage reaches the second stage but
       not the farther port register, which then falls one edge late, and the pins could go metastable.
     - medium
     - The sign-off's crossing check refused the tap too. The pins are their registers gated by the
       synchronized reset, which the second stage drives, so they fall with it in every case.
     - ``resets``, sign-off ``crossings``
   * - RP-6
     - ``hresetn`` asserted asynchronously, as AHB-Lite allows, could leave a request flop set while the state
       flops reset, and a write would then be performed, against *Fabric reset alone*.
     - medium
     - The interface states that ``hresetn`` is asserted and deasserted synchronously to ``hclk``, as its
       constraints time it.
     - Sign-off ``slack`` (``hresetn`` is timed as an AHB-Lite input)
   * - RP-7
     - *Both resets* said that address phases before the ready flag has crossed get ERROR, but while ``hresetn``
       is low none is taken.
     - low
     - The sentence speaks of address phases after ``hresetn`` has risen.
     - ``resets``
   * - RP-8
     - ``scan_en`` had one figure, 3.0 ns, for setup and hold, so a change 0.1 ns after the last shift edge was
       allowed but not timed.
     - medium
     - The interface gives the window from the edge to 3.0 ns after it, counted as every port budget, and
       hold is timed with ``scan_en`` changing at the edge.
     - Sign-off ``slack`` in mode ``shift``, ``make handoff-check``
   * - RP-9
     - The phase between ``clk`` and ``hclk`` in mode ``shift`` was not stated, and ``scan_en`` is timed
       against both.
     - medium
     - The interface states that both run at 10 ns in phase, and that ``scan_en`` stays 0 in functional
       operation. The budget is given against ``clk`` and times the paths into both clocks' registers.
     - Sign-off ``slack`` in mode ``shift``
   * - RP-10
     - The wait states assume short request and acknowledge paths. At their bound of one core period a
       transfer alone could take 5 wait states without a late synchronizer.
     - low
     - None. The counts are those of the testbench, whose netlist runs have no wire delay.
     - Not covered with routed delays.
