.. ============================================================================
   27_release_run.rst : release run of all six releases from one checkout
   ============================================================================

==========================================================
Run 27: release run of releases 1.0 to 1.5, commit 9292499
==========================================================

1. Result
=========

A clean clone of commit 9292499, with build/ pointing at an empty folder and
the locked limits beside it, ran ``make signoff SIGNOFF_FLAGS=--release``
once, with nothing else on the machine but the bad inputs below: the six
releases' layouts two make jobs at a time, at the thread counts that the
make files pin, then the sign-offs one at a time, each followed by its
release's own checks. All six releases were rebuilt and signed off at the
release bars::

    SIGNOFF PASS rroi: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    SIGNOFF PASS rroi-eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    SIGNOFF PASS rroi-1067: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    SIGNOFF PASS rroi-lp: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    SIGNOFF PASS rroi-spare: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    SIGNOFF PASS rroi-metal: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

The make run ended with exit 0. The main figures of each report equal those
recorded: setup +32.1, +28.4, +44.1, +53.2, +74.2 and +74.2 ps at SS, hold
+8.6, +8.6, +6.8, +0.9, +7.9 and +8.2 ps, power 63.45, 63.45, 72.17, 57.09,
57.14 and 57.14 mW, for releases 1.0 to 1.5 in that order.

Each release's own checks passed after its sign-off: release 1.0's six on
every build, and 2, 3, 6, 7 and 5 release checks for releases 1.1 to 1.5.
The lock check passed in each sign-off, and the record check held every
recorded figure: 20 of 20 for release 1.0 (run 13), 20 of 20 for release 1.1
(run 15), 21 of 21 for the grade (run 18), 20 of 20 for release 1.3 (run
20), 20 of 20 for release 1.4 (run 23) and 20 of 20 for release 1.5 (run
25). The power gates printed, as in runs 24 and 26::

    POWER GATE PASS: 57.28 mW estimated at the tree stage (at most 57.50),
    setup +28.1 ps, hold +6.8 ps
    POWER GATE PASS: 57.41 mW estimated at the tree stage (at most 57.50),
    setup +56.9 ps, hold +6.5 ps

The bad inputs of each release's own checks were run on the same build,
each after its release's own checks, beside the later sign-offs at the lowest
priority (``nice -n 19``), and release 1.5's after the whole run:
on each build release 1.0's six own checks refused their six bad inputs,
and the release checks refused 3 of 3 for release 1.1, 3 of 3 for the
grade, 6 of 6 for release 1.3, 7 of 7 for release 1.4 and 6 of 6 for
release 1.5. The proof of release 1.5's fix netlist on its bad copy (STATUS
bit 3's term on its TIELO) again found a difference without verifying it
from a start state and answered INCONCLUSIVE, which the demonstration takes
as the refusal since commit 658ce72 (run 26); the spare, tie-cell, RTL
proof and pin checks refused their bad inputs outright, and release 1.5's
bench failed on release 1.4's RTL in ``test=ring``, as it must.

The development build that run 26 compared against was not on this machine,
so the final DEFs were not compared byte for byte this time. The record
check, which holds each release's recorded figures (slack, hold, power,
cells, areas, wire length, bench cycles and the rest), passed in all six
sign-offs.

2. Time
=======

The phases took the times below, from the files' times in the build folder
and the sign-offs' own clocks.

=====================================  ===========  =========================
Phase                                  Run 26       Run 27
=====================================  ===========  =========================
Layouts and views, releases 1.0-1.5    29.4 min,    44.9 min, two jobs
                                       two jobs
Sign-offs, releases 1.0 to 1.5         \-           36.8, 36.9, 32.9, 30.0,
                                                    30.7 and 32.2 min
Own checks after each sign-off         \-           2.3, 3.2, 2.4, 3.3, 3.0
                                                    and 3.6 min
Sign-off with own checks, each         25.5 min     33.2 to 40.1 min
Whole run                              about 183    262 min (4 h 22 min),
                                       min, in two  one run
                                       parts
=====================================  ===========  =========================

The run took 4 hours 22 minutes, above the four hours that the project
allows for a release run of all six. The machine was not the one of run 26:
the build phase took 1.53 times as long (44.9 against 29.4 minutes), and
release 1.0's sign-off with its own checks, which ran with nothing beside
it, 1.53 times (39.1 against 25.5 minutes). The bad inputs ran beside the
later sign-offs for 3 to 6 minutes each, at the lowest priority. At run
26's speed the same run would take about 171 minutes. The six sign-offs and
their own checks, one at a time, are 217 of the 262 minutes (83%).

3. Continuous integration
=========================

CI (``.ci/run``) on a clean clone of commit 9292499, with an empty HOME and
nothing else running, passed its 32 steps in 16.0 minutes (957 s), against
20.7 minutes in run 26. After the six source copies, which take 6 seconds,
the 26 other steps run in five lanes side by side, each lane in order:

=====================================  ===========  ==========================
Lane                                   Time         Steps
=====================================  ===========  ==========================
release 1.0's RTL checks               382 s        function
patched benches                        560 s        eco, g1067 and metal
                                                    function
release 1.0 and grade 1067 flows       951 s        place, equivalence,
                                                    early, floorplan, and the
                                                    grade's four
release 1.3                            581 s        six steps
releases 1.4 and 1.5                   648 s        seven steps of release
                                                    1.4, release 1.5's RTL
                                                    proof
=====================================  ===========  ==========================

The lanes share only the stamp files of common sources. The flow lane, with
both early sign-offs, sets the time. A step that did not end would leave the
count below 32, and the script then fails: a copy with one lane left out
ended "FAIL: 24 steps ended, 32 expected", exit 1.
