.. ============================================================================
   16_release11.rst : release 1.1 sign-off from a clean checkout
   ============================================================================

============================
Run 16: release 1.1
============================

1. Result
=========

Release 1.1 of rroi is commit 2b5dfe7. A clean clone of that commit, with
build/ pointing at an empty folder and the locked limits beside it, ran
``make signoff SIGNOFF_FLAGS=--release``. It synthesized release 1.0,
rebuilt its layout to GDS and the views, made the patched copy and its
reference netlist, derived the edit, ran the ECO on the routed release 1.0
database, and then ran both sign-offs at the release bars and the own checks
on both builds. It ended::

    SIGNOFF PASS rroi: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    own checks failed: none
    6 passed, 0 failed
    SIGNOFF PASS rroi-eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    own checks failed: none
    6 passed, 0 failed
    release 1.1 checks failed: none
    2 passed, 0 failed

The lock check passed in both sign-offs. The release 1.1 checks are the LEF
pins of the ECO against release 1.0's (726 pins equal) and the two-step
equivalence proof, both steps EQUIVALENT. The whole run took 68 minutes on
8 threads, of which each sign-off took about 26 minutes.

2. Figures
==========

Each record check held its 20 recorded figures within their tolerances, so
release 1.0 reproduced run 13 and release 1.1 reproduced run 15. The main
figures are listed below.

===================================  ====================  ====================
Figure                               rroi (release 1.0)    rroi-eco (1.1)
===================================  ====================  ====================
setup slack, func SS                 +32.1 ps              +28.4 ps
hold slack, func FF and SS           +8.6, +24.2 ps        +8.6, +23.4 ps
cells added, removed, moved          -                     37, 7, 0
nets re-routed                       -                     102
placed cells, cell area              61,220, 10,440 um2    61,250, 10,442 um2
power at the workload (TT)           63.45 mW              63.45 mW
static drop VDD, VSS                 1.60%, 1.59%          1.60%, 1.59%
samples per cycle, bin latency       1.637, 9 cycles       1.637, 9 cycles
DRC markers judged, router           0, 0                  0, 0
===================================  ====================  ====================

Excerpts of the ECO's report::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed

3. Not run
==========

The bad-input demonstrations are not part of ``make signoff``. They ran on
the same build right after it, and each check refused its broken input
(``make own-checks-bad``, 6 of 6; ``make eco-own-checks-bad``, 6 of 6 and
the 3 of release 1.1). The views were read back against the block in a test
top with ideal clocks; no NMS block was placed in the notch. The SRAM's
views are typical only, so the figures that rest on its timing or power are
estimates.
