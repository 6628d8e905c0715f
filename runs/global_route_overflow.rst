Global route overflow at the center's ends
==========================================

The first global route ended with 440 tracks over the reduced capacity on 388
gcell edges, almost all on M6 at the ends of the center that face the inner
banks. Tracing the nets of the worst edges showed three causes.

Bank registers outside their channels
-------------------------------------

The nets over the inner macros ran from the SRAMs' pins to registers and
inverters at x = 125 and 320 um, the center's ends::

    net u_bank0._0011_ drv u_bank0.write_data_q\[2\]$_DFF_P_ 125280 45090

The scan swap destroyed each flop and created its scan twin, and the twin did
not inherit the flop's placement group. Every bank-side register was therefore
placed freely, and the placer pulled them next to their drivers in the center,
so each bank's address and write-data bus crossed the inner bank twice. The
swap now puts the twin back into the flop's group.

With the bank registers in their channels, the placement regions had a second
fault. Buffers that repair adds join no region, and legalizing pushed them out
of the channels, by up to 193 um. The placement stage now drops the regions
after global placement, which has drawn the cells into place by then.

Read multiplexer merged into the center
---------------------------------------

Flat synthesis merged each side's 2:1 read multiplexer into the adder's operand
select (``AO221`` and ``AO332`` cells in the center), so all 512 read-data bits
of a side crossed the inner bank instead of 256. Synthesis now keeps
``are_side`` apart (built in place, written flat with its instance path in the
names), and the floorplan puts each side's cells into the channel of its inner
bank. The floorplan also adds to each bank's channel the cells that drive its
SRAM inputs, which are inverters behind the QN-only flops. On the RTL of 00:47,
the flat netlist left 665 tracks over the reduced capacity, and keeping
``are_side`` apart 49.

Keeping ``are_bank`` apart as well gave names to those inverters, but that
netlist failed the workload in gate simulation although it was proved
equivalent to the RTL (see the tools' notes), so the floorplan finds the
drivers by their connections instead.

Via stacks across M6
--------------------

The remaining overflow lay in bands 20 um apart, under the M8 straps. At each
M5 strap pdngen stacked vias up to M8 as tall as the 1.6 um M8 strap, which
blocked 25 M6 tracks every 5.4 um, and M6 is the only horizontal layer over the
macros. The M5 to M8 connection now has at most two rows of cuts.

Result
------

======================================== ============= ============= =============
Global route                             first         groups kept   via stacks cut
======================================== ============= ============= =============
tracks over the reduced capacity         440           147           1 to 55
gcell edges over it                      388           138           1 to 54
edges short of tracks                    0             0             0
tightest area, of what routing can fill  99%           98%           96 to 98%
M6 usage                                 47.8%         46.4%         47.9%
nets over bank 1's east macro on M6      461           567           690
======================================== ============= ============= =============

The last column spans the runs on the RTL of the last hour (56,000 to 60,400
cells). The edges still over the reduced capacity are over the west macros,
one track each, under the M8 straps. Keeping back less of M6 (0.10 to 0.18 in
place of 0.25), tried before the via stacks were cut, still left 14 to 96
tracks over and raised the tightest area to 107 to 119% of what detailed
routing can fill, so the quarter stays. Detailed routing ends with no violation
in every run.

More nets now cross the inner macros than in the first route, about 690 on
bank 1's east macro (53% of its M6 tracks), close to the plan's 630. The
first route's lower count came from the registers that sat in the center.
