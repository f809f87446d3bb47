.. ============================================================================
   06_throughput_tracker.rst : workload throughput and the tile tracker
   ============================================================================

====================================
Run 06: tile tracker and throughput
====================================

1. Result
=========

The sustained workload ran at 0.306 samples per cycle (run 03). A scratch
monitor on the bench's workload run split its 61,491 cycles by cause: 8,477
granting two samples, 1,862 granting one, and 47,784 waiting for a tile whose
fill was under way. The tracker fetched 561 tiles where the workload touches
178 distinct ones.

2. Cause
========

Twenty-eight of the 48 workload ROIs reach three tiles across or down, so
their window moves about 14 times a pass. Each move evicted tiles of the same
pass, which were fetched again, and the next pass's prefetch took slots that
the current pass still needed. The tracker also fetched all four tiles of a
window where the reach covered fewer.

3. Fix and figures
==================

Each change was measured on top of the one before it with the bench's
workload run (sign-off ``--only bench``).

=================================================================  ========  =======  =======
Change                                                             samp/cyc  cycles   fetches
=================================================================  ========  =======  =======
baseline                                                           0.306     61,490   561
fetch and pin only the quadrants the reach covers                  0.307     61,354   557
keep left tiles of the current reach, replace them last            0.375     50,234   439
miss order: free, unused, next-pass only, reach, never own window  0.470     40,001   361
prefetch only while spare slots exceed the reach's missing tiles   0.499     37,703   310
=================================================================  ========  =======  =======

All four were kept (commit 3521602). After them the wait for filling tiles is
25,271 cycles, and the AXI port is busy 19.8k of 37.7k cycles.

4. What limits the figure
=========================

The reference model's bank-time budget bounds this workload at about 1.44
samples per cycle even if every tile were fetched exactly once: the passes
read about 650 bank words each, and 1.71 new tiles a pass need 438 more bank
writes, against 980 bank slots a pass at 1.6. The 1.6 target therefore needs
a change of architecture (more banks or wider bank words) and not only of the
tracker. The remaining loss within the present architecture is the one-pass
look-ahead against a 100-cycle memory latency, and the window moves.

5. Not done
===========

A look-ahead of more than one pass, fetching the whole reach ahead of window
moves, and fewer window moves were not tried. model/throughput.py still
models the earlier tracker policy.
