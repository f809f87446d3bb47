.. ============================================================================
   01_first_synthesis.rst : first synthesis, cell count and sizing
   ============================================================================

=============================
Run 01: first synthesis count
=============================

1. Purpose
==========

The first synthesis of the full RTL at ``CHANNELS`` = 8 counts the cells, sets
the sizing parameter and the L outline, and sizes the scan chains.

2. Result
=========

Synthesis at the slow corner with LVT and SLVT cells reported the figures
below (``make synth``, RTL of commit da22735 with the 24-chain top).

=========================  ==================================
Figure                     Value
=========================  ==================================
cells                      49,982
registers                  14,013
clock gates (ICGx1)        177
cell area                  about 7,986 um2
macro area (8 SRAMs)       5,617.9 um2
SLVT share                 2.8% of cells
=========================  ==================================

The synthesis log line of the run reads::

    Note: [FLOW-040] 48970 cells, 14015 of them registers, area 13485.9; the
    clock of 1067 ps is met with 2 ps to spare, by an estimate of the layout

(this line is from the rerun after commit ffe03eb, which changed only the scan
port width; the counts moved by under 2%).

3. Decisions
============

``CHANNELS`` stays at 8. It gives about 50,000 synthesized and 52,600 placed
cells, against the plan's 52,000. Only the value 8 was synthesized: the lanes,
crossbar, bank words and fill buffers scale with ``CHANNELS``, and together
they hold about 60% of the cells, so 4 would give roughly 35,000 cells and 16
roughly 80,000. Both are further from 52,000, and 16 would also halve the
fetch budget. These two figures are estimates, not synthesis results.

The core domain holds about 13,850 flip-flops. Twenty-three core chains of at
most 600 hold only 13,800, so the stitching produced chains of 603 and the
floorplan check failed. The scan ports were widened from 24 to 32 bits
(commit ffe03eb), which gives 31 core chains of about 447.

The L outline follows from 46% utilization of the cells, counted at their
scan-flop size, plus the macros: die 248.022 x 177.120 um (1.40:1), inner
corner at (124.038, 88.560), L core 32,036 um2.
