.. ============================================================================
   11_tracker_rule.rst : window prefetch and the committed next batch
   ============================================================================

======================================
Run 11: tracker prefetch by window
======================================

1. Result
=========

The tile tracker now prefetches by window. Besides the requested window and
the next pass it serves a later window, the running batch's window in its
next group or the committed next batch's window, which pins nothing. The
queue commits the next batch once the running batch has handed out every
pass of its earlier groups. On the sustained workload the RTL gives
1.637 samples per cycle (31,370 cycles) and on the stress workload 0.501 (37,539 cycles). The cycle model
predicted both figures cycle for cycle before the RTL ran them.

2. Cause
========

Of the 33,318 cycles of the sustained workload on the RTL of run 08, 4,478
waited for tiles (runs/09_model_agreement.rst). The tracker fetched a tile at
most one pass ahead, about 100 cycles, which the memory's 100-cycle latency
and the 64 beats of a tile eat up. The fill writes already used the banks that
the reads left idle, and the fetch unit already kept a burst in flight for
each slot, so the lead time and not the bandwidth was missing.

3. Choice in the model
======================

The cycle model (``python3 model/throughput.py --variants``) gave the
figures below for the candidate changes, on the RTL of run 08 otherwise.

=============================================  ==========  ==========
Variant                                        workload    reach
=============================================  ==========  ==========
RTL of run 08                                  1.541       0.499
prefetch of the next group's window            1.601       0.502
committed next batch, its window prefetched    1.577       0.487
both, one later window                         1.640       0.490
both, two later windows                        1.640       0.490
both, queued ROI's tiles replaced last         1.641       0.486
both, batches of up to 6                       1.652       0.490
fill buffers of two entries instead of four    1.336       0.336
=============================================  ==========  ==========

Both prefetches together, with one later window, were taken. A second later
window gained nothing, and keeping the tiles that queued ROIs need would
cost a compare of 8 slots against 12 entries for 0.001. The rule was then
reviewed before its RTL (findings T1 to T9 in the Design Review, section
4), which changed it in five places: the first two windows pin every
resident tile of their window, the commit instant, the slot classes and
the choice within a class, the quadrants of the committed window, and the
later window when nothing was committed. The model follows the reviewed
rule as its default policy, and ``--policy rtl08`` keeps the earlier one.

4. Figures
==========

The figures of the reviewed rule are listed below. The model and the RTL
agree to the cycle on each run, and so do their event traces (batch
formation, commit, pass start, fetch with slot and window, window move).

============================  ==================  ==================  ==================
Run                           RTL of run 08       Model, new rule     RTL, new rule
============================  ==================  ==================  ==================
workload, 2 groups            1.541 (33,318)      1.637 (31,370)      1.637 (31,370)
reach, 2 groups               0.499 (37,703)      0.501 (37,539)      0.501 (37,539)
workload map, 1 group         1.555 (16,509)      1.615 (15,894)      1.615 (15,894)
workload map, 4 groups        1.092 (94,044)      1.346 (76,320)      1.346 (76,320)
============================  ==================  ==================  ==================

On the sustained workload the new rule fetches 90 tiles (76 distinct) in
41 batches of 3.20 ROIs, moves the window 4 times and defers no ROI to a
later visit. On the stress workload it defers 2 ROIs, which cost 14 extra
fetches, and its ROIs' reach of three tiles withholds the later window for
most batches.

A bench case written from the slot model's counterexamples then found the
RTL one fetch past the spare-slot condition: for a single 40x20 ROI, whose
reach is three tiles across, it requested three tiles of the next pass
before the window move, and tile (0, 0) of group 0 was fetched twice. The
room for look-ahead fetches is registered from the slot states of the cycle
before, so it missed a fetch launched in that cycle. Look-ahead tiles now
wait out the cycle after each launch, in the RTL and the model alike. The
sustained workload keeps its 31,370 cycles, and the stress workload went
from 0.488 (38,559 cycles) to 0.501 (37,539 cycles); the table above gives
the figures after the fix. The one- and four-group figures were taken
before it. The one-
and four-group runs used case files made in a scratch folder from the
workload's ROIs and are not part of the bench. They ran on the RTL before its
last change, which moved logic out of the queue's pass hand-out path and
added resets; the two-group runs gave the same cycle counts before and after
that change.

Every bench run passes on the new RTL, and the latency stays 9 cycles.
Synthesized alone at 1.0667 ns with the block's library settings, the two
units grew by 1,318 cells, as listed below. The later window's tile matches
and missing bits have registers of their own and join the fetch choice only
at its launch, so the current choice path is no deeper. The queue's worst
path is its ranking stage, as before.

=============  ==============  ==============  ===========================
Unit           Cells before    Cells after     Raw worst slack before
                                               repair, before and after
=============  ==============  ==============  ===========================
rroi_tiles     2,475           3,310           +5.6 ps, +54.3 ps
rroi_queue     7,576           8,059           -44.9 ps, -24.4 ps
=============  ==============  ==============  ===========================

5. Not run
==========

The model has no output back-pressure, random memory latency, interleaved
bursts, error responses, commits or resets, so its figures hold only for the
conditions of these runs. The event monitor that compared the traces is a
scratch addition to a copy of the bench and is not in the repository.
