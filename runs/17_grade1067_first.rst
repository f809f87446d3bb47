.. ============================================================================
   17_grade1067_first.rst : first build and trial sign-off of speed grade 1067
   ============================================================================

=========================================
Run 17: speed grade 1067, first build
=========================================

1. What was run
===============

Commit 4bed052 (the grade's constraints, copy, synthesis, stages and
sign-off configuration). The grade's copy of release 1.1's sources was
synthesized at 937.5 ps and laid out through release 1.0's stages on the
grade's settings and constraints, with setup repair added at placement
(``make g1067-place``, ``make g1067-global-route``, ``make g1067-layout``,
8 threads). The whole sign-off then ran once without ``--record``
(``signoff run signoff/rroi_1067.toml -j 8``), as a trial.

2. Placement first
==================

The grade was judged at placement before the tree: SS, ideal clocks, scan
flops, clock gates, the 5% OCV and the 28 ps uncertainty in. Setup repair at
placement took the worst placed slack from -19.5 ps to +59.1 ps on the
placed wires, and the legal placement read +51.0 ps, with no failing
endpoint. Worst slack by class (``make g1067-place``, 3_5_classes.rpt)::

    class         worst ps   ends  failing  worst endpoint
    SRAM pins        503.7    592        0  u_datapath.g_bank[0].u_bank.u_ram/addr_in[2]
    setup unit        57.8   2010        0  u_setup.roi_wy[7]$_DFF_P_/D
    lanes             53.9   1792        0  u_datapath.g_lane[14].u_lane.value_c6[18]$_DFF_P_/D
    sampler           75.9   2368        0  u_sampler.point_y[37]$_DFF_P_/D
    bin sum           71.0   1403        0  u_datapath.u_binsum.total_c7[174]$_DFF_P_/D
    queue             51.0   5788        0  u_queue.least_rank[1]$_DFF_P_/D
    fetch             55.5   6007        0  u_fetch.g_bank[7].u_buffer.age[0]$_DFFE_PP_/D
    tiles             76.1    955        0  u_tiles.wanted_reach_tiles[3]$_DFF_P_/D
    grant loop        71.2   1390        0  u_arbiter.bank_addr[60]$_DFF_P_/D
    crossbar         293.0   2802        0  u_datapath.u_crossbar.g_lane[3].pixels_c4[17]$_DFF_P_/SI

Every class met the grade's clock at placement, so the flow went on to the
tree and the global routes unchanged. The global routes had no overflow,
+28.1 ps of setup and +10.1 ps of hold slack (release 1.0's global route:
+20.3 ps and +10.0 ps at its own clock), so detailed routing started.

3. Floorplan and congestion
===========================

The floorplan records a start of 46.8% of the L core (cells 9,467.9 um2 with
flip-flops at scan size, banks 5,617.9 um2), against 46.6% for release 1.0's
netlist, whose floorplan release 1.1 kept. The floorplan check passed with
the ceiling of 48% (``make g1067-check-floorplan``). The crossbar's region
(the box of the middle 90% of its cells) uses 33.8% of its global-route
capacity in the grade and in release 1.0's global route (``make
g1067-congestion``); M3, the fullest layer there, is at 50.2% in both.

4. Routed figures
=================

The routed grade's final reports at SS read +31.0 ps of setup slack, and
+7.3 ps of hold at FF. The router left the same 264 markers between the
notch-edge pins and the notch's blockage that release 1.0's layout has,
which the sign-off's routing and DRC checks do not count. The SLVT share is
5.2% of cells. The routed netlist holds 3,460 hold delay cells, against
3,454 in releases 1.0 and 1.1 (release 1.1's ECO added none), by class as
below (scripts/hold_classes.py):

=================================  ===========  ==========
Class                              Release 1.0  Grade 1067
=================================  ===========  ==========
register D                         2,315        2,427
SRAM input                         770          854
scan shift (SI), same clock gate   223          86
scan shift (SI), other clock gate  56           67
logic input                        47           23
input port                         36           1
crossing or synchronizer           6            2
scan input port                    1            0
total                              3,454        3,460
=================================  ===========  ==========

Register and SRAM inputs take 196 more hold cells and the other classes 190
fewer. The grade has more SLVT cells, which are faster at FF too, and its
scan chains were stitched anew on its own placement; the run did not
separate the two effects.

5. Trial sign-off
=================

Every check passed but one. The record check failed, because runs/signoff.csv
had no row for rroi-1067 yet; run 18 wrote them::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for rroi-1067: run once with --record, and commit it
    SIGNOFF FAIL rroi-1067 (not signed off): 29 passed; failed: record

The sign-off's slack was +44.1 ps of setup at SS and +6.8 ps of hold at FF,
on its own extraction. The power check confirmed that the workload run
clocks ``clk`` at 0.938 ns and the mode signs it off at 0.9375 ns. The
sign-off noted that the design description named release 1.0's functional
constraints for the flow; the generator of the grade's description was
changed to name the grade's (commit 6791d5e), which alters no other input.

6. Decided
==========

The three levers of synthesis at the grade's clock, Vt by slack and repair
at placement and after the tree closed every class with margin. No macro,
region or pin moved, and no RTL restructuring was needed.
