.. ============================================================================
   12_hold_and_drop.rst : hold cells by class, and the drop from the Pad feed
   ============================================================================

=======================================
Run 12: hold cells and the static drop
=======================================

1. Result
=========

Two layout changes followed from reading the layout of run 08. Scan chains
are stitched gate by gate, which cut the hold delay cells from 11,282 to
3,279, and the drop analysis is fed at the NPU's Pad-strap landings, with the
M9 pairs moved west and M5 straps over the banks, which brought the worst
drop from 8.40% to 1.59%. Each step was judged on a trial layout of the
netlist of run 08, rebuilt from the stage that the change touched, in a
build folder of its own. The figures of the final layout are in the record of
the closing sign-off.

2. Hold cells
=============

scripts/hold_classes.py follows each hold delay cell of a routed netlist to
the pin it serves and counts the cells by the class of the path. The final
stage now writes its table to ``6_5_hold_classes.rpt``. On the layout of run
08 it gave the table below, whose first row held 78% of the cells.

=================================  =========  =========  =============
Class                              Run 08     Gate walk  Gate walk,
                                                         final grid
=================================  =========  =========  =============
scan link, other clock gate        8,756      57         56
scan link, same clock gate         34         162        159
register D pin                     1,443      2,210      2,107
SRAM input                         852        824        822
logic input                        187        25         61
crossing or synchronizer           7          1          1
input port                         3          0          0
total                              11,282     3,279      3,206
area of the hold cells             742 um2    233 um2    229 um2
cells in the netlist               67,412     59,708     59,630
=================================  =========  =========  =============

The gated clocks leave the tree 20 to 30 ps apart. A path from one
flip-flop of the queue to one of a fill buffer, for example, launched at
162.8 ps and was captured at 189.9 ps at the fast corner, so a bare scan
link between them missed hold by about 4 ps and took a delay cell of 21 ps.
Links under one gate see almost no skew. The walk by placement crossed gates
on 9,265 of the chains' 14,171 links. The chains now visit the clock gates
in order of their centres and the flip-flops of each gate before the next,
which leaves 179 links across gates.

The register D class is now the largest. Two attempts to narrow the skew
between gated subtrees changed nothing: the tree builder's level balancing
and a skew target of 15 ps instead of 30 ps built the same 1,991 buffers
and the same tree, whose own skew was already 15 ps. The spread comes from
the gates themselves, and the 8 ps hold uncertainty and the SRAM's 20 ps
input margin stay as they are.

3. Static drop
==============

The analysis now feeds the grid at the NPU's Pad-strap landings (the
specification, section 11.2). The table below gives the worst drop of each
rail for each step, all from the sign-off's ir check alone with the
activity of the first workload's bench run.

=================================================  ==========  ==========  =========================
Grid and feed                                      VDD         VSS         Worst at
=================================================  ==========  ==========  =========================
run 08: bump checkerboard, M9 pairs from 25 um     8.40%       4.38%       bank 0
run 08 layout, Pad landings                        6.71%       4.27%       bank 0
M9 pairs from the west edge, Pad landings          2.52%       2.58%       banks 2 and 6
as above, M5 pairs every 2.16 um over the banks    1.17%       1.59%       standard cells
=================================================  ==========  ==========  =========================

With the first pair at x = 25 um, bank 0 and the rows above it in the west
corner were fed only sideways along M8. With the pairs moved west, the worst
points were the banks' own supply pins: each bank has 56 M4 stripes a net,
0.096 um wide, and the core grid's M5 straps crossed each only once or twice.
The M5 pairs over the banks take every stripe to M6 at eight places.

The trial layouts kept setup and hold. The last one reads +34.2 ps of setup
slack at SS and +7.8 ps of hold slack at FF in the flow's final reports,
against +35.8 and +6.3 ps for run 08.

4. Not run
==========

The trial layouts were not given a whole sign-off, and the drop of the
sustained workload, whose activity is higher, comes from the closing
sign-off. The clock-tree attempts were run from the clock-tree stage only.
