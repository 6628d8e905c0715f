Trial of the dense outline
==========================

The dense outline lays out release 1.2's netlist in a shorter die of the same height (the plan's section *The
dense outline*). Before the outline was fixed, the netlist was placed, routed globally and routed at 60%, 62.5%
and 65% starting utilization, each in a build folder of its own, with the flow of the derivative and only
``CORE_WIDTH`` and ``PLACE_DENSITY`` set on the command line::

    make layout OUTLINE=dense DENSE_BUILD=build/dense_trial/r2_u625 CORE_WIDTH=385.344 PLACE_DENSITY=0.76

Each run went from synthesis to GDS in 4 to 6 minutes at 4 or 7 threads, three at a time (the figures did not change with the
thread count: the derivative's own layout at 8 threads repeated the 62.5% run of round 2 exactly). The static
drop of each routed run was measured by the sign-off's IR analysis alone, with the candidate's own feed points::

    signoff run signoff/are_dense.toml --only ir -D layout=build/dense_trial/r2_u625/flow \
        -D feed_points=build/dense_trial/r2_u625/are_dense.power.toml --out build/signoff/trial_r2_u625_ir

Paths by class come from ``make path-classes`` on the placed database (SS, ideal clocks), and the congestion
windows from ``make congestion-windows`` on the global route (route guides against the tracks left after the
25% layer adjustment, in windows of about 10 x 9.3 um; the share reads above the router's own usage and serves
to compare layouts). The base is release 1.3's layout, rebuilt unchanged in the working build.

Round 1: placement density from the plan's estimate
---------------------------------------------------

The first round took each placement density 0.05 above the center density that the plan estimated from about
9,500 um2 of center cells (60%, 66% and 73%). The routed center held about 10,300 um2 in every run, so its cell
density ended at 65%, 71% and 78%, the placement density itself, and the runs had no headroom. The round is kept
for the record, and the trial was run again with the measured density.

=====================================  ==============  ==============  ==============  ==============
Figure                                 Base            60%             62.5%           65%
=====================================  ==============  ==============  ==============  ==============
placement density                      0.62            0.65            0.71            0.78
setup at SS after placement            +7.04 ps        +8.35 ps        +2.49 ps        +6.51 ps
global route overflow, edges short     42 on 41, 0     30 on 28, 0     37 on 36, 0     27 on 26, 0
setup at SS, global route              +1.8 ps         -15.1 ps        -16.1 ps        +1.9 ps
setup at SS, flow, final               +30.9 ps        +29.6 ps        +29.2 ps        +30.1 ps
static drop VDD, VSS                   2.644, 2.556%   2.688, 2.789%   2.558, 2.577%   2.640, 2.748%
cell area, final                       11,296 um2      11,207 um2      11,167 um2      11,153 um2
=====================================  ==============  ==============  ==============  ==============

Round 2: placement density 0.05 above the measured center density
-----------------------------------------------------------------

==========================================  ====================  ====================  ====================  ====================
Figure                                      Base                  60%                   62.5%                 65%
==========================================  ====================  ====================  ====================  ====================
core width                                  470.448 um            401.436 um            385.344 um            370.548 um
die area                                    44,096.5 um2          37,686.6 um2          36,192.0 um2          34,817.7 um2
placement density                           0.62                  0.70                  0.76                  0.83
center cells, placed and routed             46.1%, 47.9%          63.5%, 65.4%          69.5%, 71.9%          76.1%, 78.7%
setup at SS after placement                 +7.04 ps              +6.58 ps              +8.48 ps              +8.11 ps
global route overflow (tracks on edges)     42 on 41              44 on 42              42 on 40              60 on 58
global route edges short of tracks          0                     0                     0                     0
worst congestion window, H and V            117%, 100%            124%, 99%             126%, 110%            137%, 119%
worst window's place (x, y)                 (197.0, 51.1) um      (173.2, 41.8) um      (174.8, 41.8) um      (167.2, 41.8) um
setup at SS, global route                   +1.8 ps               +12.2 ps              -5.4 ps               -6.4 ps
setup at SS, routed before the ECO          +20.3 ps              +18.7 ps              +5.4 ps               +15.6 ps
setup at SS, hold at FF, flow, final        +30.9, +10.1 ps       +30.2, +11.4 ps       +18.5, +10.0 ps       +25.1, +9.6 ps
detailed routing violations                 0                     0                     0                     0
static drop VDD                             2.644%                2.680%                2.534%                2.628%
static drop VSS                             2.556%                2.781%                2.566%                2.735%
worst point of both rails (SRAM of bank 2)  west, (431.3, 46.3)   east, (395.2, 46.3)   west and east         east, (364.3, 46.3)
center's worst drop, VDD                    1.590%                2.042%                2.108%                2.391%
cell area, final                            11,296 um2            11,132 um2            11,147 um2            11,102 um2
placed cells, final                         71,375                69,612                69,956                69,444
flow runtime, synthesis to GDS              4.2 min, 8 threads    5.7 min, 4 threads    5.6 min, 4 threads    5.8 min, 4 threads
==========================================  ====================  ====================  ====================  ====================

Worst paths at SS after placement by class (ps of slack, ``make path-classes``, placed database):

====================  ======  ======  ======  ======
Class                 Base    60%     62.5%   65%
====================  ======  ======  ======  ======
adder stages          +7.0    +6.6    +8.5    +10.2
issue                 +11.7   +7.6    +9.7    +8.1
other (counters)      +11.6   +14.4   +15.0   +13.0
ports                 +72.6   +59.9   +76.3   +72.5
banks                 +95.9   +90.9   +70.3   +94.8
crossings             +153.2  +163.0  +111.5  +106.8
ingress and egress    +150.4  +132.8  +132.9  +100.1
operand select        +179.1  +203.9  +178.0  +139.8
clock gate enable     +212.9  +222.6  +221.6  +208.7
SRAM read             +216.8  +290.0  +293.4  +304.1
SRAM inputs           +630.5  +640.0  +627.2  +644.6
====================  ======  ======  ======  ======

The SRAM read paths gain 73 to 87 ps, because the banks sit closer to the adder array. Every other class stays
within the spread that one outline shows between the two rounds, and the binding classes (adder stages, issue
and the register file's counters) are the same in every outline. The worst congestion windows lie in the western
half of the center at the middle rows, where the west side's buses meet the adder array, and not at the center's
ends.

Choice
------

The rule fixes the outline at the highest utilization with no global-routing edge short of tracks, overflow no
worse than the base's 42 tracks, setup at SS after placement no worse than the base's +7.04 ps, and a static drop
under 3% on both rails with the grid that it needs. In round 2:

* 65% overflowed by 60 tracks on 58 edges, over the base's 42, and its worst window was the fullest of the three.
* 62.5% met every criterion: 42 tracks on 40 edges, none short, +8.48 ps after placement, and a drop of
  2.534% on VDD and 2.566% on VSS with the base's grid.
* 60% overflowed by 44 tracks and reached +6.58 ps after placement, both just short of the base.

The outline is therefore fixed at 62.5%: a core of 385.344 x 88.56 um and a die of 389.664 x 92.88 um, 36,192.0 um2,
17.9% smaller than the base and under the specification's ceiling of 37,710 um2. ``flow/settings_dense.mk``
holds it with a placement density of 0.76, and ``signoff/are_dense.toml`` holds it by the goal ``die_area_um2``
at most 36,192.0.

The criteria sit close to the run-to-run spread of these figures. Between the rounds, a change of placement
density alone moved the setup after placement by up to 6 ps and the overflow by up to 33 tracks, and in round 1
the 62.5% run missed the placement criterion that it met in round 2, while 60% met every criterion there. The
rule was applied as written to round 2, the round that used the trial's stated density.

Power grid
----------

No candidate needed a change of grid, so the trial kept the base's M8 and M9 pairs every 10.8 um and added no
M5 to M8 stacks. The worst point on both rails was an SRAM of bank 2 in every run, as in the base. The center's
own worst drop rose with its density, from 1.59% on VDD in the base to 2.04%, 2.11% and 2.39% at 60%, 62.5% and 65% (round 2), by 1.28 to 1.50
times, while the banks' worst point moved by less than 0.23 points either way, with the place of the M9 straps
over bank 2. The chosen outline's worst points::

    drop/VDD 2.5343 % (at most 3), 17.7 mV at u_bank2.g_macro[0].u_sram.u_ram (346.184, 46.32)
    drop/VSS 2.5664 % (at most 3), 18 mV at u_bank2.g_macro[1].u_sram.u_ram (379.124, 46.32)

The center's figures are the worst instance inside the center's x range in the IR analysis's voltage files.
Each IR run took 16 to 23 minutes beside the other runs.

Not run
-------

The trial ran no whole sign-off, hand-off view or own check on the candidates. Their timing figures are the flow's
own, with both corners loaded and the port budgets' reference taken at the slow corner.
