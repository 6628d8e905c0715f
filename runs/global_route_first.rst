First global route
==================

The placement of the placement record got its clock trees and repair at both
corners (``make cts``), then a global route on M2 to M7 with a quarter of each
layer's tracks kept back (``make global-route``). The design review's DR-9 asked
whether the bank buses fit on M6 over the inner banks' macros, where M6 is the
only horizontal signal layer. The route counts, for each macro, the nets whose
M6 guides cross it from edge to edge.

========================== ======================== ==================
Macro                      Nets crossing on M6      Share of 1,312 tracks
========================== ======================== ==================
bank 0, west               9                        1%
bank 0, east               201                      15%
bank 1, west (inner bank)  323                      25%
bank 1, east (inner bank)  461                      35%
bank 3, west (inner bank)  524                      40%
bank 3, east (inner bank)  323                      25%
bank 2, west               209                      16%
bank 2, east               0                        0%
========================== ======================== ==================

The plan expected about 630 nets, 61%, over each inner macro. The route found
at most 524 (40%), since part of the bank traffic takes M6 and M4 over the rows
above and below the macros. M6 as a whole is 48% used.

The route ended with 440 tracks over the reduced capacity on 388 gcell edges,
399 of them on M6, and all with free tracks left:

    M6    712780    340812    47.81%    2 / 0 / 399
    Tightest area (168.7, 33.1) (171.0, 35.3) um: 99% of what detailed routing can fill

Of these edges, 230 lie between x = 100 and 140 um and 106 between 320 and
340 um, at the ends of the center that face the inner banks, where both sides'
buses turn into the center. Detailed routing has not been run, so whether these
clear is not known yet.

=================== ============ ============ ============
Corner              Setup (ps)   Hold (ps)    Stage
=================== ============ ============ ============
slow                +23.2        +21.9        clock tree
fast                +280.6       +10.0        clock tree
slow                +16.7        -1.1         global route
fast                +286.8       -4.5         global route
=================== ============ ============ ============

The clock tree of ``clk`` has 13,342 sinks, 856 buffers, 9 to 11 levels, a
latency of 568 to 637 ps and 68 ps of skew, with the SRAMs on the register tree
as the builder placed them. The first global-route timing read -394 ps of setup
and -484 ps of hold, because the stage read its constraints before marking the
tree built, so the port delays counted from an ideal clock. The stage now marks
it first. The trunk to the center, which the plan asks for, is not built yet, and
the tree's latency is twice the plan's estimate. Hold repair added 6,245 buffers.
