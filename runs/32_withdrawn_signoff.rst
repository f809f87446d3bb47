.. ============================================================================
   32_withdrawn_signoff.rst : withdrawn releases signed off on run 31's build
   ============================================================================

=======================================================
Run 32: releases 1.0 to 1.5 on run 31's clean build
=======================================================

1. Result
=========

Run 31's ``make signoff`` at commit 0c15b7f signed off the offered releases
alone. Commit c5b9bad makes ``make signoff`` sign off every release again,
releases 1.0 to 1.5 first with the same commands as before. This run gave
those six sign-offs, at the release bars, on run 31's clean build of
0c15b7f, whose layouts are byte for byte the development builds', with
release 1.2's layout added by ``make g1067-layout`` in the same checkout
(its final DEF byte for byte as the development build's). Each sign-off was
followed by its release's own checks, two releases side by side at -j 8
each, in three pairs::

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

The lock check passed in each, and the record check held every recorded
figure (20 of 20, and 21 of 21 for release 1.2). The figures are those
recorded, listed below.

=======  =========  ========  ==========  ==================================
Release  Setup SS   Hold FF   Power       Own checks
=======  =========  ========  ==========  ==================================
1.0      +32.1 ps   +8.6 ps   63.45 mW    6 of 6
1.1      +28.4 ps   +8.6 ps   63.45 mW    6 of 6 and 2 of 2
1.2      +44.1 ps   +6.8 ps   72.17 mW    6 of 6 and 3 of 3
1.3      +53.2 ps   +0.9 ps   57.09 mW    6 of 6 and 6 of 6
1.4      +74.2 ps   +7.9 ps   57.14 mW    6 of 6 and 7 of 7
1.5      +74.2 ps   +8.2 ps   57.14 mW    6 of 6 and 5 of 5
=======  =========  ========  ==========  ==================================

The three pairs took 85.5 minutes and peaked at 12.5 GB for one sign-off.
With runs 31 and 32, every release has been rebuilt from one clean
checkout of 0c15b7f and signed off at the release bars.

2. Not run
==========

The bad inputs of the withdrawn releases' own checks were not run again;
they last ran in run 27. ``make signoff`` at the current commit was not run
as one command from a clean checkout: runs 31 and 32 ran its steps on one
build, at 0c15b7f, whose sources differ from the current ones only in the
Makefile's ``signoff``, ``release-build`` and ``views`` lists and comments
and in the documents.
