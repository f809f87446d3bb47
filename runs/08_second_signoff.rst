.. ============================================================================
   08_second_signoff.rst : whole sign-off after the grid changes
   ============================================================================

==========================
Run 08: second sign-off
==========================

1. Result
=========

The second whole sign-off (``signoff run signoff/rroi.toml -j 8 --record``)
ran on the layout rebuilt with the grid of commit 8382689 (M8 and M9 straps
2.0 um wide, M9 pairs every 12.5 um, M8 every 10.8 um) and the bump pads of
run 07. Every check passed but those below, which stand in signoff/pending.

==========  ===================================================================
Check       Items that failed
==========  ===================================================================
ir          drop/VDD 8.396% (at most 3), 58.8 mV at bank 0 (10.52, 152.928)
            drop/VSS 4.382%, 30.7 mV at bank 0 (10.52, 152.544)
goals       bench_samples_per_cycle 0.499 (at least 1.6)
mutants     83.3% of the general draw, 100% of the control draw
==========  ===================================================================

Setup slack at SS was +35.8 ps and hold at FF +6.3 ps in the flow's own
final report for this layout; the sign-off's figures are in runs/signoff.csv.

2. IR drop over the three attempts
==================================

The table below gives the worst static drop of each rail for the three grids
and feed models.

==============================================================  ==========  ==========
Grid and feed                                                   VDD         VSS
==============================================================  ==========  ==========
run 07: one point a bump, rows at 25 + 50j, M9 pairs every 25   13.08%      15.64%
pads of five points, rows at 13.8 + 50j, M9 12.5, M8 10.8       8.97%       4.73%
run 08: as above with 2.0 um M8 and M9 straps                   8.40%       4.38%
==============================================================  ==========  ==========

The average drop is under 10 mV. What is left is local to the block's
top-left corner: bank 0 and the rows above it lie about 60 um along the
straps from the nearest VDD bump, because the checkerboard puts a VSS bump at
(25, 163.8) and the VDD bumps at (25, 113.8) and (75, 163.8). VSS, whose bump
is near, reads half the drop there. Wider straps are not available (the kit's
M8 and M9 width limit is 2.0 um). A bump phase that puts a VDD bump over that
corner, or bank 0 moved away from it, was not tried.
