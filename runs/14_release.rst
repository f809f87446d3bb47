.. ============================================================================
   14_release.rst : release 1.0 sign-off from a clean checkout
   ============================================================================

============================
Run 14: release 1.0
============================

1. Result
=========

Release 1.0 of rroi is commit 95fbee4. A clean clone of that commit, with
build/ pointing at an empty folder, ran
``make signoff SIGNOFF_FLAGS="--release --out build/signoff/release"``. It
synthesized the RTL, rebuilt the layout to GDS and the hand-off views, ran
the whole sign-off with the release bars, and then the own checks. The
sign-off ended::

    SIGNOFF PASS rroi: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

and the own checks with ``6 passed, 0 failed`` (scan shift through all 32
chains, four-state reset on the RTL and the netlist, threshold-voltage
share, clock trees at each mode and corner, outline and bench targets, and
the view read-back). The whole run took about 28 minutes on 8 threads.

The lock check was not applicable in the clone, which has no copy of the
locked limits beside it; the limits file of the commit is the locked one,
and the same check passed in run 13. Every other check either passed or
does not apply to the level, and signoff/pending is empty, so nothing is
open at the release bars.

2. Figures
==========

The rebuild reproduced run 13 exactly. The record check held all 20
recorded figures within their tolerances, and the main ones are listed
below.

===================================  ====================================
Figure                               Release run
===================================  ====================================
setup slack, func SS                 +32.1 ps
hold slack, func FF                  +8.6 ps
samples per cycle, workload          1.637 (31,370 cycles)
samples per cycle, stress run        0.501 (37,539 cycles)
bin latency                          9 cycles
synthesized cells                    52,005
die                                  44,217 um2 (248.886 x 177.660 um)
cell area                            10,440 um2
power at the workload (TT)           63.5 mW
static drop                          1.60% VDD, 1.59% VSS
===================================  ====================================

Excerpts of the report::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed

3. Not run
==========

The views were read back by the own checks against the block in a test top
with ideal clocks. No NMS block was placed in the notch and no DRC of the
pair was run. The SRAM's views are typical only, so the figures that rest on
its timing or power are estimates.
