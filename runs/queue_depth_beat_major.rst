Queue depth in the beat-major order of 16 flows (model)
=======================================================

In the cycle model the order in which 16 flows offer their next beat in turn, beat-major, takes 68.44 cycles per
allreduce under release 1.2's schedule, where the sustained and the random order take 64.00. Release 1.2 also
cut the ingress queues from 14 to 10 entries a side. This record finds out whether the cut causes the 68.44. It is
a model run only, and no RTL or layout was involved.

What was run
------------

The model ran with its own defaults, which are release 1.2's schedule (a lone queue head waits for the issued node
of another flow, 8 lanes, 5 egress credits), and only the queue depth was changed. The order was run over 128
allreduces (8 rounds, as in ``--report``), 768 and 1,536. ``--diagnose`` counts the edges at which no node issued
although candidates were listed, and ran only the random and the sustained order, so two options were added to the
model for this record. ``--order`` runs one order of 16 flows and adds its queue peak per side, the cycles with
``in_ready`` low and the edges with no candidate at all, and ``--rounds`` sets its allreduces per flow. Without
them ``--diagnose`` prints the same output as before, compared byte for byte, and
``python3 tests/model/test_are_model.py`` passes.

This command gives every figure of the first table, one block per depth and length (about 10 minutes on one
core):

.. code-block:: shell

   for depth in 10 11 12 13 14 15 16 17 18 20 21 32; do for rounds in 8 48 96; do python3 model/are_model.py --diagnose --order beat-major --queue-depth $depth --rounds $rounds; done; done

Release 1.1's schedule on the same order comes from:

.. code-block:: shell

   for depth in 14 32; do python3 model/are_model.py --diagnose --order beat-major --wait-for none --queue-depth $depth --rounds 96; done

Results
-------

Cycles per allreduce in steady state for each run length. The peak, the cycles with ``in_ready`` low, the
operands forwarded and the result writes cancelled are those of the 1,536-allreduce run, and the last two are per
allreduce (at most 48 result writes are made for each allreduce, less those cancelled).

=====  ======  ======  ======  ==========  ====================  =========  =========
Depth  128     768     1,536   Peak west,  ``in_ready`` low,     Operands   Writes
                               east        cycles of the run     forwarded  cancelled
=====  ======  ======  ======  ==========  ====================  =========  =========
10     68.44   68.49   68.50   10, 10      6,904 of 105,270      2.5        0.0
11     69.50   69.50   69.50   11, 11      8,406 of 106,778      1.6        1.5
12     68.44   68.49   68.50   12, 12      6,902 of 105,270      2.5        0.0
13     66.89   66.88   66.88   13, 13      4,412 of 102,778      5.6        2.1
14     67.50   67.50   67.50   14, 14      5,351 of 103,721      0.1        0.0
15     64.12   64.00   64.00   15, 15      15 of 98,371          15.3       6.6
16     64.00   64.00   64.00   16, 16      27 of 98,388          15.4       7.0
17     64.07   64.06   64.06   17, 16      85 of 98,469          11.5       5.0
18     64.00   64.00   64.00   17, 18      8 of 98,364           14.9       6.3
20     64.00   64.00   64.00   17, 19      1 of 98,353           17.2       8.5
21     64.00   64.00   64.00   16, 19      0 of 98,362           14.6       5.7
32     64.00   64.00   64.00   16, 19      0 of 98,362           14.6       5.7
=====  ======  ======  ======  ==========  ====================  =========  =========

The figures have settled by 768 allreduces at every depth. Runs at 21 and 32 entries are identical, so from 21
entries the queues never bind. Under release 1.1's schedule the order takes 65.28 cycles at 14 entries and 65.30
at 32 over 1,536 allreduces, with ``in_ready`` low in 10 and 0 cycles.

The diagnosis over 1,536 allreduces at 10 and at 32 entries::

   depth 10
     in turn, beat-major: 68.50 cycles per allreduce, 109.5 bank reads, 48.0 result writes, 0.0 cancelled, 2.5 operands forwarded, 0.5 queue writes waited
       1536 allreduces, ingress queue peak west 10 east 10, in_ready low 6904 of 105270 cycles, 4.53 edges per allreduce without a candidate
       a candidate held by no egress credit: 2.51
       a candidate held by node in the issue register: 2.50
       a candidate held only by direct writes: 4.00
       a candidate held only by queue writes: 5.99
       a candidate held only by result writes: 1.00
       edges without issue: 8.00
   depth 32
     in turn, beat-major: 64.00 cycles per allreduce, 97.4 bank reads, 42.3 result writes, 5.7 cancelled, 14.6 operands forwarded, 6.3 queue writes waited
       1536 allreduces, ingress queue peak west 16 east 19, in_ready low 0 of 98362 cycles, 0.04 edges per allreduce without a candidate
       a candidate held by no egress credit: 0.06
       a candidate held by node in the issue register: 6.02
       a candidate held only by direct writes: 1.42
       a candidate held only by queue writes: 7.25
       a candidate held only by result writes: 5.46
       edges without issue: 8.00

Cause
-----

The loss is at the ingress, not at the issue. At 10 entries, as at 32, 8.00 edges per allreduce pass without an
issue although candidates were listed, which is what 56 nodes leave of 64 cycles. At 10 entries ``in_ready`` is
also low in 6,904 cycles, 4.49 per allreduce, which is nearly all of the gap from 64 to 68.50, and 4.53 edges per
allreduce have no candidate at all because the beats that the nodes need are still in the crossbar.

The queue depth decides the figure, but the cut from 14 to 10 entries is not the cause. At 12 entries the order
takes 68.49 cycles as at 10, and at 14 it takes 67.50, so the cut costs only 0.99 of the 4.49 cycles. The order
reaches 64.00 from 15 entries, with 64.06 at 17 as the one exception among the depths run, and from 21 entries
``in_ready`` never falls (peaks of 16 entries west and 19 east). Between 10 and 14 entries the figure does not
fall steadily (68.49, 69.50, 68.49, 66.88, 67.50), and this was not analysed further. Release 1.1's schedule, by
contrast, stays at 65.3 cycles at 32 entries with ``in_ready`` never low and 9.14 edges per allreduce without an
issue, so there the issue and not the depth limits this order.

The order holds itself in its worst form. While the 16 flows are in step, each beat index brings 16 beats of one
rank in a row, so the sides receive runs of 16 and 32 beats (ranks 1 and 2 east, ranks 5 and 6 west). A side
takes one write a cycle, shared by queue heads, direct writes and result writes, so its queue grows by one for
every result write or wait on that side during a run. Because the issue goes round the flows, most consumers issue
16 or more cycles after their producers. At 10 entries no result write is cancelled and 2.5 operands are
forwarded per allreduce, so all 48 result writes are made. The queue fills and ``in_ready`` holds every flow at once. The
ingress is then the slower side, so the sender's rule never holds a single flow back, and the flows stay in step.
With 15 or more entries ``in_ready`` falls in only a few cycles of the first rounds, the ingress runs ahead of
the completions, and the sender's rule holds single flows back. The flows drift out of step, the runs to one side
break up, and 15 operands are forwarded and 6 to 7 writes cancelled per allreduce.

Probe scripts kept outside the repository (the model's engine with each capture and issue logged) support this.
Over 384 allreduces at 10 and 14 entries, every captured beat came from the flow after the previous one, in every
round. At 15 and 21 entries flows were skipped from the second or third round on, and the queue peak of a round
fell to 8 entries a side by round 16. Over 768 allreduces at 10 entries the beats went to one side in runs of 16
and 32, no consumer issued within 5 cycles of a producer, and 65.6% issued 32 or more cycles after it. At 32
entries the runs were 1 to 8 beats long, and 11.8% of consumers issued within 5 cycles. The same scripts gave
64.00 cycles at 19, 22, 24 and 64 entries over 768 allreduces.

The specification's statement that "16 flows in turn" fills any depth (section *Queue depths*) and the
integration notes' statement that the queues fill at any depth in that order do not hold in the model. From 21
entries a side they never fill. Holding this order to 64 would take 15 entries a side (2 x 5 x 266 = 2,660 flops
above release 1.2), or 18 for a margin over the one miss at 17.

Not run
-------

* The order in the testbench or on any netlist, and any layout with other queue depths.
* Result data checks. ``--diagnose`` runs without the FP32 comparison, as before. The order draws no random
  numbers, so the model's seed does not change these figures.
* Depths below 10 and between 21 and 32 through the command above, 4 lanes, and other schedules than release 1.1's
  and release 1.2's.
* The probe figures of the previous section come from scripts that are not in the repository, and cannot be
  reproduced from it.
* No test was added for ``--order`` and ``--rounds``.
