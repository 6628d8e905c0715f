First equivalence check
=======================

The netlist that CI places and stitches is proved against the RTL with scan
outputs removed from both sides and ``scan_en`` held at 0 (``make ci-equiv``).

The first job followed the pattern of the synthesis tool's help, with an x of
the reference kept free. It ended undecided after 13.5 minutes (exit 2,
"budget-exhausted ... no relation between the registers was found"). The same
job on the synthesized netlist, before any layout, also ended undecided after
8.7 minutes, with 2,105 points that differed, most of them in an unnamed array
of the reference. The reference's findings named one x: the issue unit reads
past the end of six-entry arrays, where simulation gives x and the netlist any
value. Under ``golden_x: free`` the netlist must match every value of that x,
which no netlist can.

With ``golden_x: dont_care`` and the two resets named, the synthesized netlist
was proved in 11 seconds and the placed, repaired and stitched netlist in 37:

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free ... boxes, compared at their pins alone: 8;
    instances dropped: 0 in the golden, 5076 in the candidate

The 5,076 dropped instances are the tap and end cells. The x would go away if
the issue unit's arrays had eight entries or a guarded index, and the check
could then keep ``golden_x: free``.
