.. ============================================================================
   05_first_layout.rst : first pass from placement to GDS
   ============================================================================

=========================
Run 05: first full layout
=========================

1. Result
=========

The flow ran from synthesis to GDS and views on the RTL of commit 3521602
(``make layout``, 8 threads, about 3 minutes from synthesis to views). The
flow's own reports and the sign-off's timing, layout and deck checks on the
final layout gave the figures below.

======================  ===============  ===============  ===============
Figure                  Placement        Global route     Final
======================  ===============  ===============  ===============
setup WNS, SS           -8.2 ps          +37.3 ps         +50.1 ps
hold WNS, SS            +25.6 ps         +10.0 ps         +15.7 ps
hold WNS, FF            not timed        not recorded     +3.9 ps
overflow                                 0                0
router markers                                            0 (sign-off)
DRC markers                                               0 of new rules
cells                   54,727                            67,595
cell area               9,530 um2                         10,773 um2
SLVT share                                                4.3%
======================  ===============  ===============  ===============

The final figures are the sign-off's (``--only slack,electrical,clocks``,
``placement,macros,grid,routing,antenna`` and ``drc,lvs``). Clock skew is
18.8 ps, port registers lie within 12.7 ps of the mean arrival, clock-pin
slew is 31.7 ps at TT, and clk insertion is 294 ps at SS.

2. Causes and fixes along the way
=================================

Banks hung on a copy of the nearest ungated leaf buffer arrived 35 to 55 ps
late and needed 10,645 hold buffers. Choosing each bank's tap by measured
arrival put the banks within 10 ps of their registers. A single buffer
driving a 70 um wire gave 74 ps of slew at a bank pin, so each bank gets a
chain of buffers at the tree's own spacing.

Eighteen clock pins were over 60 ps at SS with the first buffer spacing.
Spacings of 25 to 40 um were tried against the slew, and 35 um (the farthest
core corner, 212 um from the clock pin, divided by six) keeps every pin under
50 ps. Freeing the LVT delay cells cut the hold cells from 10,196 to 7,295 on
the same tree.

The sign-off's parasitics check failed on 319 scan-enable nets that shared a
name with their driving buffer; renaming them in the stitching cleared it.
Fast-corner hold was +0.7 ps with a 5 ps hold margin at global route; a 10 ps
margin gave +3.9 ps at sign-off for about 1,400 more cells.

The first DRC found 62 M7 width and 744 V6 spacing markers at the stacked
grid vias between M6 and M9::

    rule/M7.W.2       62 of 'Max. horizontal width of M7 : 640nm'
    rule/V6.S.1-2-3  744 of 'Min. spacing between V6 : 45nm'

M7 straps of 0.544 um and a 78 nm cut pitch on V6 and V7 removed them.

3. Not checked in this run
==========================

Power, IR drop, gate-level simulation, equivalence of the final netlist and
crossings were not run here (see run 07). DRC ran on 90 of 450 windows, as
the sign-off samples a die of this size, and the SRAM is a black box because
the kit has no layout for it. The router's own report still lists 264
end-of-line markers where the notch's pins meet the notch blockage; the
sign-off's router check, which leaves out its false tile-edge markers, finds
none.
