First synthesis
===============

The first synthesis of the full RTL ran at the slow corner (SS, 0.63 V, 100 C)
with the RVT and LVT libraries, the SRAM view last, every register kept with its
own polarity, and the flow's constraints (``make synth``, then ``make
synth-lanes4``). Both took about 11 seconds at 8 threads. The counts are the
trial synthesis that the plan asks for at both sizes of the adder array.

======== ======= ========== ===================== ===========================
Lanes    Cells   Registers  Area (um2, with SRAM)  Slack by the estimate (ps)
======== ======= ========== ===================== ===========================
8        54,584  13,413     18,906                +15
4        49,999  13,117     18,365                +14
======== ======= ========== ===================== ===========================

The SRAMs take 11,236 um2 of each area, so the standard cells are 7,670 um2 at
8 lanes, inside the plan's 7,500 to 9,500 um2. With every flop as its scan twin
they become 8,860 um2. Eight lanes are 4,585 cells more than four, close to the
plan's estimate of about 50,000 placed cells.

Synthesis warned that the issue unit reads past the end of six-entry arrays
(``are_issue.sv`` lines 205, 385 and 462). Simulation gives x there and the
netlist any value, which the equivalence check has to allow. The counts come
from the RTL as it stood when the layout was first built, and they move as the
RTL changes.
