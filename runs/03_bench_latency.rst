.. ============================================================================
   03_bench_latency.rst : first bench figures and the latency measurement
   ============================================================================

===================================
Run 03: latency and throughput read
===================================

1. Result
=========

The first whole bench run on the integrated RTL (commit deb72c4, sign-off
``--only bench``) passed all twelve runs and printed::

    figures: bench_bin_latency_cycles=38 bench_samples_per_cycle=0.306 bench_cycles=61490

2. Cause and fix
================

The latency figure rests on the front-end delay D_FRONT, which the bench
took as a placeholder of 10, and on an uncontended pass. A monitor in a
scratch copy of the bench showed two faults in the measurement, not in the
design. The latency ROI followed its warm-up copy while the other tiles of
its 2x2 window were still filling, so urgent fill writes took banks and the
pass needed 116 cycles for 48 bins instead of 96. And the grant that loads
the first bank commands falls 19 edges after the accepting edge, not 10.

The bench now waits until the memory port has no burst outstanding before
it sends the latency ROI, and D_FRONT is 19 (commit 965f49d). The measured
pass then granted two samples in each of 98 cycles, and every bin left 9
cycles after the grant of its last sample.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
bin_latency_cycles          38          9
limit                       14          14
==========================  ==========  ==========

3. Still open
=============

The throughput of 0.306 samples per cycle is far below the 1.6 target. It is
the subject of run 06.
