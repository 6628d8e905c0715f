Workload on the layout's netlist
================================

The IR check needs the power of the sustained workload on the final netlist.
``signoff run --only grid,power,ir`` passed the grid and then stopped, because
the workload failed in the gate simulation of that netlist::

    PASS  grid         7 of 7 items passed, 71 s
    ERROR power        0 of 1 items passed, 188 s
      error run: the workload test=workload fails on the final netlist: BENCH FAIL: 136.4 ns,
      edge 145: result flow 0 beat 1 element 0: expected caedaaa3, got 00000000

The same power check was run on the DEF of each stage to find where the
failure starts (RTL of 00:47):

=================================== ==================
Netlist                             Workload
=================================== ==================
synthesis, unplaced                 pass
floorplan (``1_floorplan``)         pass
flops swapped for scan twins        fail, edge 145
chains stitched                     fail, edge 145
placement, clock tree, final        fail, edge 145
=================================== ==================

The swap changes nothing but the flops' masters. The DEFs of the floorplan
and of the swap connect every flop's D, CLK and QN to the same nets, and in
the flattened netlist that the check simulates, each flop's next state is the
same function for ``scan_en`` at 0 (the scan flop's form is
``~((D & ~SE) | (D & ~SI) | (SE & ~SI))``). The only other difference is the
35,784 open SI wires of the swapped netlist. Two experiments on the check's
own flattened netlist of the swap, rebuilt with the same simulator command:

- with ``scan_en`` tied to 0 inside the netlist, the run still failed, at edge
  143 with a wrong sum instead of zero;
- with each scan flop's expression replaced by the plain flop's, the open
  wires left in place, the run passed.

This points to how the gate simulation evaluates the scan flops' expressions
rather than to the layout's logic, and the equivalence check of the placed
netlist against the RTL passes. It is left to the sign-off command's owners as
a possible fault of the command. Until it is resolved, the workload
activity, the power figure and the static IR drop of the layout are not
measured. The grid check passes, and the feed points proposed for the IR
check are both ends of every M9 strap (VDD at x = 9.36 + 21.6 k um, VSS at
x = 6.16 + 21.6 k um, y = 1.0 and 91.88 um).
