Bench on the routed netlist
===========================

The sign-off command's gate simulation (version 1.6d) still fails every bench run on the routed netlist
from the first result beat, as it did under the first sign-off, while the synthesized netlist passes
there. ``make gate-bench`` now runs the same bench on the routed netlist in the project's simulator, with
the kit's own cell models in place of models built from Liberty. It is the stand-in for that check.

Run on the layout after the Vt recovery with the 35 ps cell margin (RTL 69f9ca3), netlist written by
``make build/checks/layout.v``:

=============================== ========================== ====================================
Run                             Start state                Result
=============================== ========================== ====================================
all eleven tests                unknown (four states)      BENCH PASS each, 1.4 to 4.0 s a run
workload, seeds 1, 2, 3         random register values     BENCH PASS each, about 450 s a run
workload                        all ones                   BENCH PASS
=============================== ========================== ====================================

The workload prints the same figures as on the RTL::

    workload: completions follow at 66.92 cycles per allreduce, worst latency of a beat 589 cycles
    FIGURE cycles_per_allreduce 64.00
    workload: drops disabled 0, rank 0, duplicate 0, results 1408

Bad inputs
----------

With the output buffer of ``out_data[5]`` turned into an inverter in a copy of the netlist, the
workload failed on every result::

    BENCH FAIL: 112.0 ns, edge 119: result flow 0 beat 0 element 0: expected c89e1973, got c89e1953
    BENCH FAIL: run workload, 1408 errors

With one XOR2 cell (``_068782_``) turned into an XNOR2, all eleven tests still passed. The cell's fan-out
reaches only ``u_issue.issue_grant`` and ``u_issue.last_flow``, the issue arbiter's grant and
round-robin state. A wrong grant order changes which flow goes first but not the results. The bench checks
results, throughput and latency, and the round-robin bound in one phase of the ``mixed`` run, which held,
but not the grant order among flows that are ready together. This is a weakness of the bench: a fairness
fault of the arbiter can pass it.

Not run
-------

The runs use zero cell delays apart from 10 ps from clock to output of each flop (``-nospecify``), so they
check function, not timing. The bench's other tests were not run from random or all-ones starts.
