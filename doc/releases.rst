Bitterroot ARE releases
=======================

The ARE has had five releases, each named by its commit. Release 1.3 keeps
release 1.2's RTL and is signed off as two layouts at 1.0625 GHz, a base with spare cells and a metal-only ECO on
that base, whose views are the ones to integrate at that clock. Release 1.4 adds a 1.1875 GHz speed grade of the
same RTL as a third level, and release 1.5, in progress, adds a dense outline of the 1.0625 GHz design as a fourth.
The figures of each release come from the clean run that the table below names.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 8 14 30 48

   * - Release
     - Commit
     - Verdict
     - What changed
   * - 1.0
     - 6cfb43f
     - SIGNOFF PASS, clean run of 58b09b1. ``make signoff`` failed only on the random-order throughput.
     - First release: layout, hand-off views and checks, integration notes.
   * - 1.1 (first run)
     - 674c0ad, figures from bc4607b
     - SIGNOFF PASS, clean run of bc4607b and ``--release``. ``make signoff`` failed on the random-order
       throughput and the hand-off check at TT, and the cell area target was missed.
     - Scan chains reordered along the clock tree, SRAMs clocked three buffer delays early, delay cells for hold,
       a scan enable tree, setup kept with a 30 ps routed repair and closer crossing bounds. Hand-off check at TT
       and FF, leakage at SS, and the power split in the integration notes.
   * - 1.1
     - 85a4f83, figures from 282b5d6
     - SIGNOFF PASS, clean run of 282b5d6 and ``--release``. ``make signoff`` failed only on the random-order
       throughput.
     - As the first run, with spare slack given back for area in placement and setup repair, hand-off
       constraints for each corner and a goal on the cell area.
   * - 1.2
     - 5fe5863, figures from 8c30eb7
     - SIGNOFF PASS, clean run of 8c30eb7 and ``--release``. ``make signoff`` passes.
     - Revision of the RTL: a lone queue head waits for a node of another flow, and the ingress queues hold 10
       entries. The random order joins the sign-off bench with a goal of 64 cycles.
   * - 1.3
     - 16f646a, figures from dab1849
     - SIGNOFF PASS on the base and the ECO, clean run of dab1849 and ``--release``. ``make signoff`` passes.
     - Release 1.2's RTL with spare cells in the base layout. A metal-only ECO on them adds ``REVISION`` (0x24
       reads 0x00000103), and the ECO is signed off in its own configuration with a frozen check against the
       base.
   * - 1.4
     - 792536a, figures from 959e20d
     - SIGNOFF PASS on ``are``, ``are_fast`` and ``are_eco``, clean run of 959e20d and ``--release``.
       ``make signoff`` passes.
     - A speed grade at 1.1875 GHz (``are_fast``): the same RTL, outline, macros, pins and spare cells, SLVT in
       synthesis and repair, a Vt recovery from SLVT to LVT to RVT, and a 50 ps routed repair margin. The
       constraints set the core period once for both grades. The README is shortened, and the ECO stage finds
       the load enable by the netlist's structure.
   * - 1.5 (in progress)
     - not yet released
     - SIGNOFF PASS on all four levels, clean run of 3ee890a. ``make signoff`` passes. The release runs have not
       been run.
     - A dense outline of the 1.0625 GHz design (``are_dense``), 389.664 x 92.88 um at 62.5% starting
       utilization, fixed by a trial of three outlines. The port budgets' reference of its flow is taken at the
       slow corner. Repairs of the RTL (a result held across clearings, the port pins in a core reset) and of
       the constraints (``scan_en`` timed in mode ``shift``), with every level laid out again.

The RTL was frozen at commit 69f9ca3, and the outline is fixed at the freeze (474.768 x 92.88 um). One change was
made after it for release 1.0, at commit 6e75eac, for review row LR-3 (indexes in range), with unchanged
behaviour. Release 1.2 changes the RTL at commit e1cab8c, for the failing testbench run ``workload_random``, and
the changed sections of the plan were reviewed again (*Bitterroot ARE design review*, section *Review of release
1.2's bank port schedule*). Release 1.3 changes no RTL file. Its ``REVISION`` register is a patch in ``eco/``,
applied to a copy, and the ECO was reviewed with the spare cells (*Bitterroot ARE design review*, section *Review
of release 1.3's spare cells and ECO*). Release 1.5 changes the RTL at commits bc2a8ab and e3a386c, for the
failing tests of the ``disable`` and ``resets`` runs that commit 85d1d64 adds, and the changed text was reviewed
again (section *Review of the repairs of release 1.5*).

Release 1.5 (in progress)
-------------------------

Release 1.5 adds the level ``are_dense``, the 1.0625 GHz design laid out in a shorter outline of the same height
(*Bitterroot ARE specification*, section *The dense outline*). A trial placed, routed and measured the netlist at
60%, 62.5% and 65% starting utilization, and fixed the outline at 62.5%, 389.664 x 92.88 um (run record *Trial
of the dense outline*). The level has its own settings (``flow/settings_dense.mk``), configuration, feed points
and build folder.

Release 1.5 also repairs two faults of the RTL and one of the constraints (run record *Repairs of release 1.5*).
A result held at egress across clearings of its flow is marked stale and no longer releases the flow's next
round, ``in_ready`` and ``out_valid`` are their registers gated by the synchronized core reset, and the mode
``shift`` times ``scan_en``. Every level is laid out again from the repaired RTL in its own outline, with its pins,
keep-outs and power grid unchanged, and the ECO is applied again on the new base. No ECO script or patch became
unneeded.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3ee890a, beside the locked limits and with
``build/`` empty, ended with SIGNOFF PASS on ``are``, ``are_fast`` and ``are_dense`` (28 checks passed each) and
``are_eco`` (29), the lock among them, and every own check of the four layouts passing, in 117 minutes (run record
*Release 1.5 clean sign-off*). The release runs and the release commit are still to come.

CI runs the three levels' flows through placement side by side at four threads each, and adds the dense
outline's lock, design, early sign-off, floorplan, spare and order checks. ``.ci/run`` passed on a clean clone of
3ee890a with an empty home folder in 20 minutes, at the lowest scheduling priority beside the layouts of that
clean sign-off.

Release 1.4
-----------

Release 1.4 is commit 792536a and is signed off as three levels: the 1.1875 GHz grade ``are_fast``
(``signoff/are_fast.toml``, ``make layout-fast``) and release 1.3's two 1.0625 GHz layouts, ``are`` and
``are_eco``, rebuilt unchanged from the same checkout. The grade is release 1.2's RTL in release 1.3's outline, with
the same macros, pins, grid and spare cells, laid out with its own settings (*Bitterroot ARE plan*, section *The
1.1875 GHz speed grade*; run record *Layouts of the 1.1875 GHz grade*).

The layout and scripts are those of commit 959e20d. ``make signoff SIGNOFF_FLAGS=--record``, run once from a
clean clone of that commit with ``build/`` empty, ended with SIGNOFF PASS on ``are_fast`` and ``are`` (28 checks
passed each) and on ``are_eco`` (29, the frozen check among them), every own check of the three layouts passing
(run record *Release 1.4 sign-off*). ``signoff run --release`` on a checkout of 792536a, on the same build, ended
SIGNOFF PASS on all three levels, the lock and the record (18 of 18 figures) among the checks of each. Commit
792536a doubles the sign-off's time-outs (``patience = 2``) after the grade's first release run failed on the
time-out of its constraints audit. ``.ci/run`` passed on a clean clone of 460f6ac in 41 minutes. The later commits
add the release runs' record and documents, and none changes a layout.

Release 1.3
-----------

Release 1.3 is commit 16f646a and is signed off as two layouts.

The base (configuration ``signoff/are.toml``) is release 1.2's RTL laid out again through the whole flow, in the
same outline and with the same pins, grid and constraints, with 47 clusters of 22 spare cells (1,034 cells, all
RVT, fixed). A stage of the layout flow places them after the macros and before global placement (*Bitterroot ARE
specification*, section *Spare cells*).

The ECO (configuration ``signoff/are_eco.toml``) is a metal-only change of the routed base. It adds the read-only
register ``REVISION`` at 0x24, which reads 0x00000103 (*Bitterroot ARE interface*, section *Registers*). Nine
spare gates are connected and 22 nets routed again on the signal layers, and no cell is added, removed, moved or
resized. The RTL and bench changes are patches in ``eco/``, which make applies to copies, so the base still builds
from the frozen sources. ``make handoff`` writes the ECO's views, and those are the views to integrate.

The layout and scripts are those of commit dab1849. ``make signoff SIGNOFF_FLAGS=--record``, run once from a
clean clone of that commit with ``build/`` empty, ended with SIGNOFF PASS on ``are`` (28 checks passed, none
open, and the record not applicable, as ``--record`` writes it) and SIGNOFF PASS on ``are_eco`` (29 checks
passed, the frozen check among them). Every own check of both layouts passed, ``make handoff`` and ``make
handoff-check`` on the ECO's layout among them (run record *Release 1.3 sign-off*). Commit f3a8f43 then added the
ECO's ``revision`` run to the ECO's own checks, and ``make own-checks-eco`` with them passed at the release commit
16f646a on the same build.

``signoff run signoff/are.toml --release`` on a checkout of 16f646a, on the same build, ended SIGNOFF PASS with 29
checks passed, the lock and the record (18 of 18 figures) among them. ``signoff run signoff/are_eco.toml
--release`` there ended SIGNOFF PASS with 30 checks passed, the frozen check, the lock and the record among them.
``.ci/run`` passed on a clean clone of dab1849 in 25 minutes. The later commits add documents, the run records,
the layout picture and ``runs/signoff.csv`` written by that run, and the ECO's bench runs in its own checks. None
of them changes a layout.

Building an earlier release
---------------------------

To build release 1.0, 1.1 or 1.2, check out commit 6cfb43f, 85a4f83 or 5fe5863 into an empty folder and run
``make signoff`` there with ``build/`` empty. Their layouts and figures are recorded in the run records *Release
sign-off*, *Release 1.1: cell area and hand-off check at every corner* and *Release 1.2 sign-off*. Release 1.0's
and 1.1's ``make signoff`` fail on the random-order throughput, which they did not meet. Release 1.3 is built by
``make signoff`` on its own commit, which builds the base and then the ECO on it.

Metal-only ECOs
---------------

A change found after tape-out is made on the base's spare cells, so that only the signal metals and their vias
change. Release 1.3's ``REVISION`` register shows the steps, and a later ECO takes the same ones:

#. Write the RTL change and the testbench change as patches against the frozen sources, in ``eco/``, and list
   them in ``ECO_PATCHES`` (``eco/eco.mk``). ``make eco-sources`` applies them to copies and refuses a patch that
   needs fuzz or an offset. Add a testbench run for the change to ``ECO_SIM_RUNS``, and check with ``make
   eco-sim`` that the bench passes on the patched RTL and, with a target like ``make eco-sim-base-revision``, that
   the new run fails on the base.
#. Write the change as a gate-level patch in the form of ``eco/revision.tcl``: the register whose load enable it
   reads, the nets that it reads, found by query, the gates by role, spare type and inputs, and the pins that move
   to the new nets. Only the spare types
   of the specification's table are available (*Bitterroot ARE specification*, section *Spare cells*). Point
   ``METAL_ECO_PATCH`` (``flow/metal_eco.mk``) at it.
#. ``make metal-eco`` patches a copy of the routed base. It gives each gate the nearest free spare of its type,
   takes the spares' inputs off their ties, routes the changed nets again on the signal layers, and fails if an
   instance was added, removed, moved or resized. It writes the spare assignment and the crossing path's timing
   before and after to ``build/eco/flow/reports``. It finds a register's load enable from the netlist's
   structure and checks no function. ``make eco-routed-equiv`` proves the routed ECO against the patched RTL.
#. ``make signoff`` signs off the base with ``signoff/are.toml`` and the ECO with ``signoff/are_eco.toml``, whose
   ``[frozen]`` table compares the ECO's layout with the base's DEF, and runs the own checks of both layouts.

Open items
----------

The first two items come from the review of release 1.5's repairs, the next one from the dense outline's trial, the
next four from release 1.4, and the others stand since release 1.3. Figures are those of release 1.5's clean
run (run record *Release 1.5 clean sign-off*) unless an item says otherwise.

Clearing time under load
~~~~~~~~~~~~~~~~~~~~~~~~

A clearing flow's lone queue head may wait for ops of other flows that read its bank, and clearing waits for the
queue. With 15 other flows in backlog on that bank the review of release 1.5's repairs worked a case in which
FLOW_CLEARING stays high for more than 100 cycles, against the interface's 32 (*Bitterroot ARE design review*,
row RP-4). No run exercises that case, and release 1.5 does not change it.

Wait states with wire delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface's wait states of register transfers are the testbench's, whose RTL and netlist runs have no wire
delay. A request and acknowledge path near its bound of one core period could add one (row RP-10).

Criteria of the outline trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial's criteria sit within the spread that its figures show between runs. A change of placement density
alone moved the setup after placement by up to 6 ps and the overflow by up to 33 tracks, and the 60% outline missed
two criteria by 2 tracks and 0.46 ps while 62.5% met them. The rule was applied as written, and the outline does
not move after the trial (run record *Trial of the dense outline*).

Time of the constraints audit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's audit of the constraints at SS runs on one thread and took 50 to 63 minutes a level in release
1.4's runs and 36 to 44 minutes in release 1.5's clean run, against the command's one-hour time-out, so the
configurations set ``patience = 2``. A run at ``-j 14``
with nothing else on the machine still took over an hour for the grade. What in the audit takes the time was not
looked into.

Hand-off model of full adders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout tool's timing models leave out a full adder's arc from ``CON`` to ``SN``. On the 1.1875 GHz grade's
first layout the worst ``out_ready`` path crossed that arc, and the model was 8.95 ps optimistic at SS (run record
*Layouts of the 1.1875 GHz grade*). Later layouts keep that path further from the edge, and the hand-off check
of release 1.5 passes with 3.66 ps at most, but a model stays optimistic wherever a port path's worst case crosses
the arc.

IR margin of the 1.1875 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's static drop is 2.955% on VDD and 2.856% on VSS against 3%, worst at the west SRAM of bank 2, so a
change that adds current there must be measured again. The grid is the 1.0625 GHz grade's, with no added strap.

Leakage of the 1.1875 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's 3,903 SLVT cells make its cells leak 0.0538 mW at TT and 0.4302 mW at SS after the Vt recovery,
against 0.0196 and 0.2305 mW at 1.0625 GHz. The requirements give no figure for the switch's hot-idle envelope,
so switch integration must hold eight engines against it.

Beat-major order of 16 flows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order in which 16 flows offer their next beat in turn, beat-major, takes 68.50 cycles per allreduce in the
model at 10 and at 12 entries a side, 67.50 at 14, and 64.00 from 15 on (64.06 at 17). The cut from 14 to 10
entries costs 1.0 of the 4.5 cycles above 64. The rest is the order itself. The flows run in step, each side
receives runs of 16 and 32 beats, and a queue fills. ``in_ready`` then holds every flow at once, which keeps them
in step (run record *Queue depth in the beat-major order of 16 flows (model)*). A later release needs 15 entries a
side if that order is to reach 64. The sustained and random orders take 64.00.

Latency of arrival orders with gaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model finds 7 arrival orders with gaps, in 50,000 random ones, in which the latency is 23 cycles. That is one
above the plan's margin of 22 and one below the requirements' 24, as at release 1.2 (*Bitterroot ARE design
review*, row QW-1).

Frozen layers of the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command reads the ``[frozen]`` table's ``layers`` as the layers that must not change, so ``are_eco``
lists the grid's M8 and M9 and the vias V7 and V8 there. With ``base_layers``, that holds the ECO to signal wires
on M1 to M7 and their vias.

The ECO's bench in sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off allows a bench twelve runs, which the base's bench has, so the ECO's sign-off reads ``REVISION`` in
the patched ``ahb`` run. The ECO's own ``revision`` run runs in its own checks.

Spare flops and router retry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No ECO has used a spare flop yet. Clocking one moves its leaf's latency by up to about 12 ps at SS and needs a
scan chain and a ``clock_tree`` exception (*Bitterroot ARE design review*, rows SE-1 and SE-2). The ECO stage's
retry on a router stop for a pin without access has not been exercised.

Hold buffers
~~~~~~~~~~~~

The base has 686 hold buffers, against 627 at release 1.2 (limit 2,500). At release 1.4 the ingress register kept
577 of its 818, because its budget's minimum input delay of 0 and the 5% derate over its whole clock latency need
them. Their split was not counted again for release 1.5.

Known weaknesses
~~~~~~~~~~~~~~~~

One mutant survives. It delays the clearing of flow 8 within its bound, which was measured at release 1.1 and not
again (*Bitterroot ARE testbench*, section *Results and known misses*). SRAM power and timing rest on the SRAM
model's placeholder power and typical-only timing, and the DRC deck ran on 96 of the die's 480 windows
(*Bitterroot ARE integration notes*, section *What is not signed off*).
