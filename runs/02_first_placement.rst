.. ============================================================================
   02_first_placement.rst : first placed timing on the L floorplan
   ============================================================================

=========================
Run 02: first placement
=========================

1. Result
=========

The flow ran from synthesis to detailed placement on the L floorplan, with
scan flops swapped in and chains stitched by location (``make place``, RTL of
commit da22735). Timing is with ideal clocks at the slow corner, with 5% OCV,
the SRAM's 10% derate and 28 ps setup uncertainty.

==================  ===============  ===============
Figure              Run 02a          Run 02b
==================  ===============  ===============
synthesis effort    medium           high
setup WNS           -18.9 ps         +5.0 ps
setup TNS           not recorded     0
hold WNS            not recorded     +24.5 ps
cells               not recorded     53,146
cell area           not recorded     9,409 um2
SLVT share          not recorded     4.8%
==================  ===============  ===============

2. Cause and fix
================

At medium effort the worst path ran through a deep full-adder chain in a lane
(``u_datapath.g_lane[15].u_lane.value_c6`` into the bin sum). High effort
maps the adders for delay, and the placed design then met the clock. The
worst paths of run 02b were::

    u_datapath.g_lane[15].u_lane.value_c6[1] -> u_datapath.u_binsum.total_c7[175]   +5.0 ps
    u_datapath.g_lane[11].u_lane.top_c5[0]   -> u_datapath.g_lane[11].u_lane.value_c6[16]  +8.9 ps

The placed netlist was proved equal to the RTL (exit 0), and the floorplan
check passed every target but the chain length (longest chain 603, see run 01).

3. Not checked
==============

Placement ran with ideal clocks only, so insertion delay and skew are not in
these figures.
