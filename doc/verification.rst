Bitterroot ARE testbench
========================

The top-level testbench ``are_tb`` drives the ARE at its ports, as the crossbar, the port-buffer row and the
fabric master would, and checks every result beat, every dropped beat and every register against its own
reference. It was written from *Bitterroot ARE specification* and *Bitterroot ARE interface*, without reading
the RTL. It instantiates the design once as ``dut`` with its default parameters, holds ``scan_en`` and
``scan_in`` at 0, and reaches into nothing below the ports.

Structure
---------

=========================  ==============================================================================
File                       Contents
=========================  ==============================================================================
``tb/are_tb.sv``           top module: clocks, the design, the vector file, the start of the run
``tb/are_tb_if.sv``        the design's ports and the clock phase control, shared with the classes
``tb/are_tb_pkg.sv``       FP32 reference, scoreboard and traffic generators, AHB-Lite master, the runs
``tb/fakeram_256x128.sv``  simulation model of the SRAM macro
=========================  ==============================================================================

The FP32 reference adds two binary32 values by the interface's rules (round to nearest even, subnormals
flushed to zero with their sign, 0x7FC00000 for any NaN) and reduces a beat in the fixed pairing order, in
which step s pairs rank r with rank r XOR 2^s. At the start of every run the bench checks this add against
the 4096 vectors of ``tests/cases/fadd_vectors.hex``, which the reference model writes, and fails on any
difference.

The bench works at the falling edge of ``clk``. There it samples the outputs, which come from registers,
decides what the next rising edge transfers, and drives the inputs. A transfer is recorded with the number
of the rising edge that makes it. ``in_valid`` stays high with the same beat until the beat is taken, and is
high in every cycle in which the bench has a beat to offer. The AHB-Lite master works at the falling edge of
``hclk`` and can keep one address phase behind another.

The scoreboard knows the accepted bits, the contributions and the expected result of every (flow, beat). It
classifies each beat taken on ``in_*`` in the order of the interface's beat check, so it counts the drops by
cause, and it releases a (flow, beat) at the edge that takes its result, after it has checked any beat taken
at the same edge. Each result beat must be due, and its data, flow, beat and mask must match. A result that
waits keeps ``out_valid`` and its data until it is taken, and ``out_valid`` never rises without a result due.
At quiet points the runs read the counters, FLOW_BUSY and OCCUPANCY and compare them with the scoreboard.
Every register transfer that ends with OKAY, with no reset during it, must have 4 or 5 wait states. That
covers a transfer alone (4) and one right behind another (5), because no synchronizer resolves late in
simulation, and the check does not tell the two apart. A monitor of every core reset requires ``in_ready`` and
``out_valid`` to be sampled 0 from the third ``clk`` edge after ``rst_n`` falls until the reset ends, and after
``rst_n`` rises ``in_ready`` to be sampled 0 at the first three edges and 1 at the fourth, with ``out_valid`` 0
until then. A change of ``rst_n`` within 50 ps of an edge gets one edge of slack. ``out_flow``, ``out_beat`` and
``out_mask`` must be 0 from the fourth edge after ``rst_n`` falls until the reset ends.

Every write that disables a flow is followed right behind by two reads of FLOW_CLEARING. Each transfer takes
at least 5 ``hclk`` cycles, so the core performs the second read more than 41 ``clk`` cycles after the write,
and the flow must read as cleared there, as the limit of 32 cycles requires. At other clock periods the bench
polls FLOW_CLEARING instead.

A run ends with ``BENCH PASS`` as its last line. A failing check prints ``BENCH FAIL`` with the time, the
edge and the expected and received values, and then calls ``$error``. Every run has a watchdog of 200,000
``clk`` cycles, and every wait for traffic, a register or a reset has its own limit.

Running it
----------

You select a run with ``+test=NAME`` and may give ``+seed=N`` and ``+period_ns=P`` (0.941 by default). The
make targets build the bench in ``build/tb/``:

=========================  ==============================================================================
Target                     Runs
=========================  ==============================================================================
``make sim``               every run at 8 lanes
``make sim-NAME``          one run at 8 lanes
``make sim-lanes4``        every run with ``ARE_LANES`` defined as 4
``make sim-four-state``         every run in the four-state simulator (``FOUR_STATE_RUNS`` selects some)
=========================  ==============================================================================

Each target prints the run's progress lines and figures, and fails unless the run's last line is
``BENCH PASS``. At 4 lanes the throughput and latency figures are printed but not held to a limit.

Runs
----

===================  ==========================================================================  ================
Run                  What it covers                                                              Review
===================  ==========================================================================  ================
``workload``         176 allreduces of 8 ranks and 8 beats over 16 flows in the sustained        DR-2
                     order, in which the ports take turns and each sends its messages flow
                     after flow, beats 0 to 7 in each, with a beat offered every cycle and
                     ``out_ready`` high. It prints ``FIGURE cycles_per_allreduce``, held to 64,
                     and gives the activity for power.
``workload_random``  640 allreduces as in ``workload``, but two messages open at a time, flows   DR-2
                     in turn, with the ranks interleaved at random. It prints ``FIGURE
                     cycles_per_allreduce_random``, held to 64.
``single``           24 allreduces back to back on one flow, in beat-major and then rank-major   DR-2
                     order. It prints the cycles per allreduce, held to 64.
``latency``          one 8-rank, 1-beat flow with no other traffic in the orders 0 to 7, 0 2 4   DR-1
                     6 1 3 5 7, 0 1 2 3 4 5 7 6, 7 to 0, six random orders, the step-0 partners
                     60 cycles before the rest and ranks 0 to 6 60 cycles before rank 7, each
                     back to back and with gaps, then whole 8-beat messages in beat-major and
                     rank-major order. It prints ``FIGURE latency_cycles``, the worst case,
                     held to 24.
``mixed``            group sizes 2, 4 and 8 over 16 flows in random order with gaps,             DR-3, DR-5
                     ``out_ready`` low for 100 to 500 cycles at a time, then even flows on beat
                     0 only, which loads banks 0 and 2, with ``out_ready`` low for 400 cycles,
                     then 16 2-rank flows with all 8 beats complete before ``out_ready`` rises
                     one cycle in 8, which holds the round robin among flows to its bound.
``errors``           beats to disabled flows, ranks outside the group, back-to-back duplicates   DR-4
                     while two flows share banks, and next-round beats before the result has
                     left, each counted in its counter, with every result still right. Then, as
                     ``+test=dupwindow`` runs alone, a repeat of a contribution while its
                     result waits at egress, and a repeat taken at the same edge as the result,
                     both dropped, then the next round.
``ahb``              reset values, read and write, read-only and unmapped words, clearing        DR-8
                     writes, back-to-back transfers, IDLE, BUSY and unselected transfers, sizes
                     other than word, GROUP_SIZE writes to enabled flows, a count event swept
                     across a counter read and a clearing write, ERROR while the core is in
                     reset, and a transfer in the first cycle after ``hresetn`` rises.
``resets``           each reset alone and both together in mid-traffic at their minimum          DR-6, DR-7, DR-8
                     lengths, the core reset with the egress full and writes queued, a beat
                     offered in the first cycle after ``rst_n`` rises, and each reset started
                     in every cycle of a register read and of a register write. Three core
                     resets with a beat offered in every cycle, also through the reset, and
                     results waiting, in which no beat may be taken and no result leave from
                     the third edge after ``rst_n`` falls.
``fpspecial``        the 4096 vector pairs through 2-rank flows, random special values through
                     4- and 8-rank flows, directed cancellation, signed zeros, overflow,
                     opposite infinities, ties, tiny values and NaN, and cancellation that
                     leaves every normalizing shift from 2 to 25 in every element.
``disable``          a flow disabled after half a round, cleared, given a new group size and
                     enabled again, then the same with the group size unchanged, and once right
                     behind a burst of its own beats, all beside traffic on six other flows.
                     Then every flow disabled with half a round while the flow beside it runs
                     at full rate, and again as that flow's nodes issue back to back, and
                     repeats of accepted beats streamed across the disabling write. Then a
                     result held at egress while its flow of 2, 4 or 8 ranks is cleared once,
                     twice and three times, and with the enable written 0, 1, 0, 1 back to
                     back, after which the new round must count and complete. Last, the held
                     result's transfer swept over 40 edges around the end of clearing, from
                     the ``out_*`` register and from the FIFO behind another flow's result.
``issueorder``       2-rank flows only. The final pairs of all 16 flows held by a burst of
                     writes as the first traffic after reset, a lone pair on every flow after a
                     grant to every flow, two pairs of one flow back to back on every flow and
                     beat, and 8 rounds of pairs of many flows that wait for egress credits.
                     Each result's edge and each flow's turn is checked against the interface's
                     issue order.
``random``           six phases of random flows, group sizes, ``out_ready`` patterns, drops and
                     special values, some ended by a core reset.
===================  ==========================================================================  ================

The reset outcomes of a register access follow the tables of the interface. An access that a core reset
meets ends with ERROR, or with OKAY and the value from before or after the reset, and a write with ERROR
must not be performed. After a fabric reset the first transfer, in the first cycle after ``hresetn`` rises,
must read the old value or, after a write, the written one. The sweep over the cycles of an access is exact,
because the bench restarts ``hclk`` at a fixed phase to ``clk`` before each access.

The round robin bound follows from the specification's issue rule. When every beat of 16 2-rank flows is
complete before the egress opens, every node is final, one issues as each egress credit returns, and results
leave in issue order. A flow with a result due then sees at most 15 results of other flows between two of its
own, and at most 20 at the start, while the 5 results issued during the fill leave first. The run fails at
21 and prints the largest count, 15 on the RTL at 8 and at 4 lanes.

A beat of a disabled or clearing flow is counted in DROP_DISABLED even while its accepted bit is still set,
because the check order puts the disable first. Repeats of accepted beats of one flow, one a cycle, are sent
across the write that disables it. Each must be counted once, in DROP_DUPLICATE before the write and in
DROP_DISABLED after it, so the two counters together must rise by the number of repeats.

The counter sweep relies on the interface's rules for requests that meet. A read in the cycle of a count
event returns the value before it, and a clearing write in that cycle leaves the counter at 1. A beat swept
across a read and across a write of DROP_DISABLED must therefore stop being seen by the read and start
surviving the write at the same offset.

Measurements
------------

Cycles per allreduce are measured in steady state, where the ingress and completion rates agree. Queued and
arriving beats are written ahead of node reads, so the ingress can run ahead of the completions while the
backlog of nodes grows. In a longer run the sender's rule, by which a rank sends the next round of a beat only
after that beat's result, then holds the ingress to the completion rate. The bench therefore counts the
contributions held, the beats taken less 8 for every result beat, at every result. The window is the longest
one from a result to a later result with as many contributions held, in the second half of the results and
before the last allreduce starts. Over it the bench prints the ingress rate (64 beats an allreduce) and the
completion rate (8 result beats an allreduce), which then agree, and the figure is the slower of the two. A
window shorter than a quarter of the results fails the run, because the backlog has not settled. The random
order needs about 300 allreduces to settle, so ``workload_random`` runs 640.

The bench also prints the cycles in the window in which it had no beat to offer because of the sender's rule,
and the cycles in which ``in_ready`` held a beat back. The ``single`` run measures at the ingress, over every
64th beat after its first 4 allreduces. In rank-major order one flow must wait for its own results, so that
order is held to 64 cycles without the waiting cycles.

Latency is counted from the edge that takes the last contribution of a (flow, beat) to the edge that takes
its result. For a whole message it is counted from the message's last contribution to its first result beat,
as the limit is stated, and the worst latency of a single beat inside the message is printed beside it.

Issue order
-----------

The ``issueorder`` run holds the block to the issue order of the interface, which follows from the
specification's issue rule: one node a cycle, chosen among 16 flows from registered ready flags, round robin
from the flow after the last grant. The bench sees no grant, so it checks each rule through the edges of the
results and the order of their flows.

#. The first traffic after reset is two pairs of each of the 16 flows, back to back, all on beats whose bank
   is 0 or 2. Every beat writes a bank that every node reads, so no node starts until the burst ends, and the
   32 results must then leave in flow order from flow 0, twice round.
#. For every combination of a flow L and a flow F, a lone pair on L is followed 3 cycles later by a lone pair
   on F. Each result must be taken exactly 11 edges (12 at 4 lanes) after its own last contribution, which is
   the earliest that the pipeline allows. This shows that a pair that becomes ready while no other node can
   start issues in the next cycle, whichever flow was granted last.
#. For every flow and beat b, a lone pair on beat b - 1 sets the flow's scan start to b, and then pairs on b
   and on b XOR 4, b XOR 2 or b XOR 1 follow back to back. The second pair must issue as soon as it is ready,
   in the cycle after the first at 8 lanes, although the first pair's node can still be among the flow's
   registered candidates. Its result is taken 11 edges after its last contribution (12 or 13 at 4 lanes), and
   the first pair's after 11, or 12 when it waited one cycle for the second pair's write to the same banks.
#. In 8 rounds, pairs of a random choice of flows, with 1 to 8 beats each (all 16 flows with 8 beats in the
   first round), are sent with ``out_ready`` low, so that the first five final nodes take every egress credit
   and the rest wait in their flows. When ``out_ready`` rises,
   each result after the fifth must come from the first flow after the flow of the result before it that
   still has a result due.

A fault of the grant logic passed every run before ``issueorder`` existed. One XOR cell of the routed
netlist turned into an XNOR changed only ``u_issue.issue_grant`` and ``u_issue.last_flow``, because a wrong
grant changes which flow goes first or when, but no result. The cell compares bit 2 of the beat of flow 7's
candidate 2 with the issue register, and the XNOR makes that candidate look like the node just issued. The
same fault, put into a copy of the RTL as an inverted bit 2 in that compare, passes every other run and fails
``issueorder`` in the third step, as does the faulty netlist itself on the simulator::

    BENCH FAIL: 10115.8 ns, edge 10750: second of two pairs: result of flow 7 beat 4 taken 12 edges after its last contribution, expected 11

A copy of the RTL in which the round robin starts at the last grant instead of after it, and one in which
flow 1 goes first after reset, fail the first step.

Results and known misses
------------------------

Every run passes on the RTL at 8 and 4 lanes (``make sim`` and ``make sim-lanes4``). Since release 1.2 the
sign-off command's bench takes ``workload_random`` too, so its gate simulation, coverage and mutant checks repeat
it, and a sign-off goal holds its figure (``bench_cycles_per_allreduce_random``) to 64 cycles.

Table: cycles per allreduce at 8 lanes (``make sim-workload`` and ``make sim-workload_random``, seed 1)

======================  ==================  ==================  ===================  =========================
Run                     Cycles per          Ingress, cycles     Completions, cycles  Window
                        allreduce           per allreduce       per allreduce
======================  ==================  ==================  ===================  =========================
``workload``            64.00               64.00               64.00                edges 5762 to 11266, 688
                                                                                     results
``workload_random``     64.00               64.00               64.00                edges 20625 to 40921,
                                                                                     2537 results
======================  ==================  ==================  ===================  =========================

Release 1.1 measured 64.80 in the random order, with a backlog that kept growing. In that order pairs complete
later and further apart, so fewer partial sums were forwarded and fewer result writes cancelled, and the queue
writes that went ahead of node reads made the nodes wait. Release 1.2's bank port schedule lets a lone queue head
wait for a node of another flow, and the backlog now settles at 52 contributions held (specification, section
*Throughput*, and run record *Random-order throughput*). ``in_ready`` never fell in either run.

The ``latency`` run measures 21 cycles. At 4 lanes ``workload`` measures 112.58 cycles per allreduce,
``workload_random`` 114.55 and ``latency`` 27 cycles. The model finds 7 arrival orders with gaps, in 50,000, that
take 23 cycles (design review row QW-1). The bench does not send them, and its limit is the requirements' 24.

The sign-off command's mutant check leaves one mutant that the runs do not catch (number 27 in release 1.2's
draw, 28 in release 1.1's). It marks flow 8 busy while an entry of an ingress write queue is valid, which delays
that flow's clearing until the entry is free. At release 1.1 no queue entry stayed valid for more than 17 cycles
in any traffic that the runs make, so the clearing still ended well inside its limit of 32 cycles, and nothing
else at the ports changes. That bound was not measured again for release 1.2, whose queue heads can wait. The mutant and coverage
checks ran again with the new runs (``signoff run --only lock,design,bench,coverage,mutants``), and both
passed with this one survivor.

The bench also runs on the routed netlist with the kit's cell models (``make gate-bench``): every run in four
states from an unknown start, and the workload from three random start states and from all ones. All of them
passed with the earlier workload, with the same figures as on the RTL (run record *Bench on the routed
netlist*). Of the new and changed runs, ``workload``, ``errors`` and ``issueorder`` pass there in four
states, and ``workload`` prints 64.00 as on the RTL. The others were not run on that netlist again. The
sign-off command's own gate simulation failed on that netlist from its first result, because the simulator
left one net of the netlist unscheduled while the bench's classes wrote the inputs through the virtual
interface. The bench now copies those inputs in a process of its top module, and the command's gate
simulation passes every run on both netlists (run record *Gate simulation of the routed netlist*).

The hand-off check (``make handoff-check``) compares the timing models with the block in a wrapper at SS in both
modes and, since release 1.1, at TT and FF in the functional mode, each against the stand-alone constraints of its
corner. It first failed at TT on the egress outputs' setup (8.29 ps against a tolerance of 5 ps), because the
stand-alone constraints were written at SS alone, so that their budgets counted from a register chosen at SS,
while the block's own constraints take the register nearest the mean clock arrival of the corner being timed. The
constraints are now written for each corner, and the check credits each port's budget with that port's own common
clock path rather than with that of the worst port of its group. On the released layout it passes at every
corner within 1.4 ps, and it fails on a TT model with 20 ps added to the egress clock-to-output and on the SS
constraints timed at TT (run record *Release 1.1: cell area and hand-off check at every corner*).
The metal-only ECO's bench
--------------------------

Release 1.3's metal-only ECO adds the read-only register REVISION at 0x24 (*Bitterroot ARE interface*, section
*Registers*). Its bench is a patched copy of this one, which ``make eco-sources`` writes with the patched RTL. In
it the ``ahb`` run reads REVISION after reset and after a write, and its unmapped words start at 0x28 instead of
0x24. A new run, ``revision``, reads REVISION and RESULTS after reset, counts eight result beats, writes all ones
and all zeros to REVISION and to the words 0x28, 0x2C, 0x64, 0xA4, 0xE4 and 0xFC, and reads them back together with
RESULTS, FLOW_ENABLE and GROUP_SIZE. It then makes back-to-back accesses around REVISION, a byte read at 0x25
among them, and clears RESULTS beside it.

The sign-off command allows a bench twelve runs, which this bench already has, so the ECO's sign-off runs the
twelve runs of the patched bench, and REVISION is read there by the ``ahb`` run, on the RTL and on both netlists.
``make eco-sim`` runs all thirteen runs on the patched RTL, ``make eco-gate-revision`` runs ``revision`` on the
synthesized netlist of the patched RTL, and ``make eco-sim-base-revision`` requires the ``revision`` run to fail
on the base RTL, where 0x24 reads 0. All three run among the ECO's own checks in ``make signoff``.
