.. ============================================================================
   31_release_run.rst : release run of releases 1.6 and 1.7
   ============================================================================

=================================================
Run 31: release run of releases 1.6 and 1.7
=================================================

1. Result
=========

A clean clone of commit 0c15b7f, with build/ pointing at an empty folder and
the locked limits beside it, ran ``make signoff SIGNOFF_FLAGS=--release``
once: the layouts that the offered releases need (releases 1.0, 1.1, 1.3,
1.4, 1.5, 1.6 and 1.7) two make jobs at a time, at the thread counts that
the make files pin, then the sign-offs of releases 1.6 and 1.7 one after
the other, each followed by its own checks. The make run ended with exit 0
and::

    SIGNOFF PASS rroi-port: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    own checks failed: none
    6 passed, 0 failed
    release 1.6 checks failed: none
    5 passed, 0 failed
    SIGNOFF PASS rroi-port1067: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    own checks failed: none
    6 passed, 0 failed
    release 1.7 checks failed: none
    3 passed, 0 failed

The lock check passed in both sign-offs, and the record check held every
recorded figure: 20 of 20 for release 1.6 (run 28) and 21 of 21 for
release 1.7 (run 30). The main figures equal those recorded: setup +74.2
and +51.4 ps at SS, hold +8.1 and +8.3 ps at FF, power 57.137 and 72.161
mW, and 31,370 workload cycles, for releases 1.6 and 1.7 in that order.
Commit 0c15b7f is therefore the release commit of both.

The final DEFs of releases 1.1, 1.4, 1.5, 1.6 and 1.7 came out byte for
byte as in the development builds of runs 28 to 30 (release 1.6's
a0633fea..., release 1.7's f4e564d4... by MD5).

2. Bad inputs
=============

On the same build, after the run, each own check ran on its broken input,
and each refused it::

    make port-own-checks-bad       6 passed, 0 failed; release 1.6: 6 passed, 0 failed
    make port1067-own-checks-bad   6 passed, 0 failed; release 1.7: 4 passed, 0 failed

Release 1.6's bench failed on release 1.5's RTL and release 1.7's bench on
release 1.2's, each in ``reset_core`` at the fourth edge. A first start of
release 1.6's bad inputs beside its sign-off was stopped after 25 seconds,
because the targets check's bad input reads the sign-off's report, which
was not yet written. Its folder was removed before the run's own checks,
and the set was run again after release 1.6's sign-off had ended.

3. Time
=======

The phases took the times below, from the files' times in the build folder.

========================================  ==========
Phase                                     Time
========================================  ==========
Layouts and views, two jobs               37.1 min
Sign-off of release 1.6                   32.2 min
Own checks of release 1.6                 about 3 min
Sign-off of release 1.7                   about 30 min
Own checks of release 1.7                 3.3 min
Whole run                                 106 min (1 h 46 min)
========================================  ==========

The run peaked at 13.0 GB. At commit 0c15b7f ``make signoff`` signed off
the offered releases alone and did not build release 1.2's layout. Later
commits give that run the name ``make signoff-offered`` and make ``make
signoff`` sign off every release again, the withdrawn ones first, as
before; run 32 signs the withdrawn releases off on this run's build.

4. Not run
==========

The sign-offs of the withdrawn releases were not part of this run (run
32). The rest is as listed in the README's Status section, and
signoff/pending is empty.
