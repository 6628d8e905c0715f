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
Every register transfer that ends with OKAY, with no reset during it, must have 4 or 5 wait states. From the
third ``clk`` edge of a core reset until it ends, ``in_ready``, ``out_valid``, ``out_flow``, ``out_beat`` and
``out_mask`` must all be 0.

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

==============  ==============================================================================  ================
Run             What it covers                                                                  Review
==============  ==============================================================================  ================
``workload``    176 allreduces of 8 ranks and 8 beats over 16 flows, two at a time with the     DR-2
                ranks interleaved at random, a beat offered every cycle and ``out_ready``
                high. It prints ``FIGURE cycles_per_allreduce`` and gives the activity for
                power.
``single``      24 allreduces back to back on one flow, in beat-major and then rank-major       DR-2
                order. It prints the cycles per allreduce, held to 64.
``latency``     one 8-rank, 1-beat flow with no other traffic in the orders 0 to 7, 0 2 4 6 1   DR-1
                3 5 7, 0 1 2 3 4 5 7 6, 7 to 0, six random orders, the step-0 partners 60
                cycles before the rest and ranks 0 to 6 60 cycles before rank 7, each back to
                back and with gaps, then whole 8-beat messages in beat-major and rank-major
                order. It prints ``FIGURE latency_cycles``, the worst case, held to 24.
``mixed``       group sizes 2, 4 and 8 over 16 flows in random order with gaps, ``out_ready``   DR-3, DR-5
                low for 100 to 500 cycles at a time, then even flows on beat 0 only, which
                loads banks 0 and 2, with ``out_ready`` low for 400 cycles, then 16 2-rank
                flows with all 8 beats complete before ``out_ready`` rises one cycle in 8,
                which holds the round robin among flows to its bound.
``errors``      beats to disabled flows, ranks outside the group, back-to-back duplicates       DR-4
                while two flows share banks, and next-round beats before the result has left,
                each counted in its counter, with every result still right.
``ahb``         reset values, read and write, read-only and unmapped words, clearing writes,    DR-8
                back-to-back transfers, IDLE, BUSY and unselected transfers, sizes other than
                word, GROUP_SIZE writes to enabled flows, a count event swept across a counter
                read and a clearing write, ERROR while the core is in reset, and a transfer in
                the first cycle after ``hresetn`` rises.
``resets``      each reset alone and both together in mid-traffic at their minimum lengths,     DR-6, DR-7, DR-8
                the core reset with the egress full and writes queued, a beat offered in the
                first cycle after ``rst_n`` rises, and each reset started in every cycle of a
                register read and of a register write.
``fpspecial``   the 4096 vector pairs through 2-rank flows, random special values through 4-
                and 8-rank flows, directed cancellation, signed zeros, overflow, opposite
                infinities, ties, tiny values and NaN, and cancellation that leaves every
                normalizing shift from 2 to 25 in every element.
``disable``     a flow disabled after half a round, cleared, given a new group size and
                enabled again, then the same with the group size unchanged, and once right
                behind a burst of its own beats, all beside traffic on six other flows. Then
                every flow disabled with half a round while the flow beside it runs at full
                rate, and again as that flow's nodes issue back to back, and repeats of
                accepted beats streamed across the disabling write.
``dupwindow``   a repeat of a contribution while its result waits at egress, and a repeat
                taken at the same edge as the result, both dropped, then the next round.
``random``      six phases of random flows, group sizes, ``out_ready`` patterns, drops and
                special values, some ended by a core reset.
==============  ==============================================================================  ================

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

Cycles per allreduce are measured at the ingress, which sets the rate. The bench records the edge of every
64th beat taken and divides the edges between two marks by the allreduces between them. The workload leaves
out its first 32 and last 8 allreduces, and the single run its first 4. The bench also prints the cycles in
which it had no beat to offer, because a rank may not send its next round of a beat before that beat's result
has left, and the cycles in which ``in_ready`` held a beat back. In rank-major order one flow must wait for
its own results, so that order is held to 64 cycles without the waiting cycles.

Latency is counted from the edge that takes the last contribution of a (flow, beat) to the edge that takes
its result. For a whole message it is counted from the message's last contribution to its first result beat,
as the limit is stated, and the worst latency of a single beat inside the message is printed beside it.

Results and known misses
------------------------

Every run passes on the RTL as last run. ``workload`` measures 64.00 cycles per allreduce and ``latency`` 21
cycles. At 4 lanes the workload measures 114.36 cycles per allreduce and the latency run 27 cycles.

The sign-off command's mutant check leaves one mutant that the runs do not catch. It marks flow 8 busy while
one entry of the west ingress write queue is valid, which delays that flow's clearing until the entry is
free. No queue entry stayed valid for more than 17 cycles in any traffic that the runs make, so the clearing
still ends well inside its limit of 32 cycles, and nothing else at the ports changes.

The bench also runs on the routed netlist with the kit's cell models (``make gate-bench``): every run in four
states from an unknown start, and the workload from three random start states and from all ones. All of them
pass, with the same figures as on the RTL (run record *Bench on the routed netlist*). The sign-off command's
own gate simulation fails on that netlist from its first result, which is listed as a fault of the command.

A fault in the issue arbiter's grant logic can pass every run. One XOR cell of the routed netlist turned into
an XNOR changed only ``u_issue.issue_grant`` and ``u_issue.last_flow`` and was not caught, because a wrong
grant changes which flow goes first but no result, and the round-robin bound of the ``mixed`` run held. The
grant order among flows that are ready together is not checked.
