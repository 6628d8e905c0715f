First floorplan
===============

The outline comes from the synthesized netlist at 54% utilization, with every
flop counted as its scan twin and the eight SRAMs included. The core is 328 rows
(88.56 um) tall, the macro height plus eight rows above and below, and 415 to
421 um wide as the RTL grew, an aspect of 4.7 to 4.8 (the die is 425.3 by
92.88 um on the latest RTL). The die adds 2.16 um on
each side. From west to east lie the control strip, bank 0, bank 1, the center,
bank 3 and bank 2, each bank with its west macro mirrored (MY) and its east
macro upright (R0), so that both pin edges face the bank's channel.

Taps in the channels
--------------------

With the plan's channel of about 12 um, the rows inside a channel were 11.9 um
long after the 1.08 um halos, and the tap cell pass left them without taps,
since it places none in a row piece under 14 um beside a macro. The channel was
widened to 16.2 um, so that its rows are 14.04 um long, and every row piece then
got taps (1,220 against 554 before). The early sign-off run on the placed DEF
then judged the taps of all 57,161 cells and passed.

Power grid
----------

The first grid had straps on M5 and M6 under an M8 and M9 mesh. pdngen left
every standard cell and macro cut off from the M9 pins (PSM-9098, then PDN-0179
"Unable to repair all channels"). It had made no via from M5 to M8, because it
does not stack through a layer that carries straps of its own, and M6 and M8
run the same way, so they never cross. Without M6 straps the stacks from M5 to
M8 are made at every crossing, and both nets pass the connectivity check. M6
therefore carries no straps at all, which also leaves all of it to the bank
buses over the macros. The V5 to V7 cuts of these stacks are set 78 nm apart
and the V8 cuts 114 nm apart, as the kit's spacing rules need. Neither the
grid's DRC nor its drop has been run yet.

Regions
-------

Placement at first pulled the bank-side registers toward the center and left
the channels nearly empty. Each bank's registers are now kept in its channel,
and the register file, AHB-Lite slave and crossing in the control strip, by
regions that the floorplan script draws from the macros it finds. Their effect
on timing is in the placement record.
