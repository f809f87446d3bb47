.. ============================================================================
   19_release12.rst : release 1.2 sign-off from a clean checkout
   ============================================================================

============================
Run 19: release 1.2
============================

1. Result
=========

Release 1.2 of rroi, speed grade 1067, is commit 86784f3. A clean clone of
that commit, with build/ pointing at an empty folder and the locked limits
beside it, ran ``make signoff SIGNOFF_FLAGS=--release``. It synthesized and
laid out release 1.0, made the ECO of release 1.1 on that layout, made the
grade's copy, synthesized it at 937.5 ps and laid it out, wrote the views of
all three, and then ran the three sign-offs at the release bars, each
followed by its own checks. It ended::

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
    SIGNOFF PASS rroi-1067: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    own checks failed: none
    6 passed, 0 failed
    grade 1067 checks failed: none
    3 passed, 0 failed

The lock check passed in each sign-off, with both locked limits files and
the locked bench. The record check held every recorded figure of each
sign-off within its tolerance: 20 of 20 for release 1.0 (run 13), 20 of 20
for release 1.1 (run 15) and 21 of 21 for the grade (run 18). Releases 1.0
and 1.1 therefore rebuilt and signed off exactly as in run 16. The whole run
took 90 minutes on 8 threads.

2. Figures
==========

===================================  ==================  ==================  ==================
Figure                               rroi (1.0)          rroi-eco (1.1)      rroi-1067 (1.2)
===================================  ==================  ==================  ==================
core clock                           1.0666 ns           1.0666 ns           0.9375 ns
setup slack, func SS                 +32.1 ps            +28.4 ps            +44.1 ps
hold slack, func FF                  +8.6 ps             +8.6 ps             +6.8 ps
synthesized cells, cell area         52,005, 10,440 um2  51,603, 10,442 um2  52,278, 10,519 um2
power at the workload (TT)           63.45 mW            63.45 mW            72.17 mW
samples per cycle, bin latency       1.637, 9 cycles     1.637, 9 cycles     1.637, 9 cycles
samples per ns                       -                   -                   1.746
===================================  ==================  ==================  ==================

3. Bad inputs
=============

On the same build, each own check then ran on its broken input, and each
refused it::

    make own-checks-bad         bad-input demonstrations failed: none, 6 passed, 0 failed
    make eco-own-checks-bad     6 passed, 0 failed; release 1.1: 3 passed, 0 failed
    make g1067-own-checks-bad   6 passed, 0 failed; grade 1067: 3 passed, 0 failed

The release 1.1 set includes the three new bench cases on the release 1.0
RTL, each failing on a bin. The grade's set includes its RTL copy with one
changed operator, its abstract with a stream pin moved by one track, and a
floorplan log that records a start of 48.1%.

4. Open and not run
===================

As listed in the README's Status section. Nothing failed, and
signoff/pending is empty.
