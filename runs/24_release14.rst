.. ============================================================================
   24_release14.rst : release 1.4 sign-off from a clean checkout
   ============================================================================

===================
Run 24: release 1.4
===================

1. Result
=========

Release 1.4 of rroi is commit e595481. A clean clone of that commit, with
build/ pointing at an empty folder and the locked limits beside it, ran
``make signoff SIGNOFF_FLAGS=--release``. It synthesized and laid out
release 1.0, made the ECO of release 1.1 on that layout, built the grade
1067, release 1.3 and release 1.4 from their own copies, with the workload
power estimate and gate before routing of releases 1.3 and 1.4, wrote the
views of all five, and then ran the five sign-offs at the release bars,
each followed by its own checks. It ended::

    SIGNOFF PASS rroi: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    own checks failed: none
    SIGNOFF PASS rroi-eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    own checks failed: none
    release 1.1 checks failed: none
    SIGNOFF PASS rroi-1067: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    own checks failed: none
    grade 1067 checks failed: none
    SIGNOFF PASS rroi-lp: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    own checks failed: none
    release 1.3 checks failed: none
    SIGNOFF PASS rroi-spare: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    own checks failed: none
    release 1.4 checks failed: none

The lock check passed in each sign-off. The record check held every
recorded figure: 20 of 20 for release 1.0 (run 13), 20 of 20 for release
1.1 (run 15), 21 of 21 for the grade (run 18), 20 of 20 for release 1.3
(run 20) and 20 of 20 for release 1.4 (run 23). The final DEFs of releases 1.3
and 1.4 were byte for byte those of runs 20 and 23, and the power gates
printed::

    POWER GATE PASS: 57.28 mW estimated at the tree stage (at most 57.50),
    setup +28.1 ps, hold +6.8 ps
    POWER GATE PASS: 57.41 mW estimated at the tree stage (at most 57.50),
    setup +56.9 ps, hold +6.5 ps

The own checks' bad inputs (``make own-checks-bad``, ``eco-own-checks-bad``,
``g1067-own-checks-bad``, ``lp-own-checks-bad`` and
``spare-own-checks-bad``) were run on the same build, beside the last three
sign-offs, and each was refused: 6 of 6 for release 1.0's checks on each of
the five builds, 3 of 3 for release 1.1, 3 of 3 for the grade, 6 of 6 for
release 1.3 and 7 of 7 for release 1.4.

The whole run took 201 minutes on 8 threads, with the bad inputs beside it,
of which the gate-level workload runs of the two power estimates took
about 28. CI (``.ci/run``) on a clean
clone of commit 3267070 passed its 29 steps in 24.5 minutes beside this
run, and on a clean clone of commit d563658, alone on the machine, in 18.0
minutes.

2. Not checked
==============

Release 1.4's GDS differs from the development build's only in the dates
of its library and structure records (one BGNLIB and 182 BGNSTR records of
9,554,311), and its DEF is equal. No metal-only fix was made on release 1.4.
