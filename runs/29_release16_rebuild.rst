.. ============================================================================
   29_release16_rebuild.rst : release 1.6 rebuilt from a clean checkout
   ============================================================================

==================================================
Run 29: release 1.6 rebuilt from a clean checkout
==================================================

1. Result
=========

A clean clone of 6bf50a1, in a folder of its own, built the layouts of
releases 1.4, 1.5 and 1.6 and release 1.0's layout with release 1.1's ECO
and views (``make -j 2 spare-layout metal-layout port-layout eco-views``,
tools at 8 threads) in 27.9 minutes. Every final DEF came out byte for byte
as in run 28's build, which this session made from commit 8003b8e and the
commits after it::

    4bf507c4ae59dec85537c5e18a5f43f4  build/spare/final/rroi.def  (release 1.4)
    2d2f159507b4a53c778ed7ea41ab7717  build/metal/final/rroi.def  (release 1.5)
    a0633fea3ac87d695a097d0e0dd293e4  build/port/final/rroi.def   (release 1.6)
    daf35aaeff6fbaa8d94b75ddfbcefb27  build/eco/final/rroi.def    (release 1.1)

Release 1.6's sign-off at the release bars (``signoff run
signoff/rroi_port.toml -j 8 --out build/signoff/rroi-port --release``, 31.9
minutes, 11.9 GB at most) ended::

    PASS  frozen       11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rroi-port: 29 passed; not applicable: lock, antenna,
    rebuilt, levels, faults

The record check held every figure of run 28. The lock check had nothing
to compare in the clone's folder, so it ran in CI and in run 28 alone. The
own checks on the clone's build (``make port-own-checks``) passed 6 of 6 and
5 of 5, the pins check against the clone's own release 1.1 abstract, and
each bad input (``make port-own-checks-bad``) was refused, 6 of 6 and 6 of
6.

2. Not run
==========

This is not the release run of ``make signoff SIGNOFF_FLAGS=--release``:
releases 1.2 and 1.3 were not rebuilt, and releases 1.0 to 1.5 were not
signed off again, so release 1.6 has no release commit yet. The own checks'
bad inputs ran beside the sign-off, which slowed it by about a minute
against run 28.
