.. ============================================================================
   07_first_signoff.rst : first whole sign-off run of the level
   ============================================================================

=========================
Run 07: first sign-off
=========================

1. Result
=========

The first whole sign-off (``signoff run signoff/rroi.toml -j 8``) ran at
commit 940a18e, on a layout built as in run 05 from the RTL of commit
3521602. It ended::

    SIGNOFF FAIL rroi (not signed off): 25 passed; failed: ir, goals, record;
    open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every function, logic, timing, layout and deck check passed but the three
below. The main figures of the run are listed after them.

==========  ==================================================================
Check       Items that failed
==========  ==================================================================
ir          drop/VDD 13.077% (at most 3), drop/VSS 15.643%, both at bank 0
goals       bench_samples_per_cycle 0.499 (at least 1.6)
record      runs/signoff.csv had no row yet
mutants     83.3% of the general draw (listed as open in signoff/pending)
==========  ==================================================================

=============================  ==================
Figure                         Value
=============================  ==================
setup slack, func SS           +50.1 ps
hold slack, func FF            +3.9 ps
clock skew, latency            18.8 ps, 294 ps
synthesized cells, registers   50,520, 14,203
placed cells                   67,595
cell area, macro area          10,773, 5,618 um2
power at the workload          55.9 mW (45.3 mW in the SRAMs)
coverage                       99.7% lines, 99.3% branches
crossings                      63, all of a listed scheme
DRC markers beyond stock       0
=============================  ==================

2. IR drop: cause and fix
=========================

The drop analysis fed each rail at one point per bump, on a 50 um bump grid
whose rows stood at y = 25, 75 and 125 um. The voltages read under the bumps
themselves were already 25 to 65 mV low (0.634 V under the bump at (225.8,
25) against a 0.7 V supply), and the worst cells were at the top of the left
leg, 50 um above the last bump row. The drop is therefore mostly current
crowding into single points on 1.6 um M9 straps, and then the spread to the
uncovered strip.

Three changes followed. Each bump is now a 16 um pad fed at five points 3 um
apart along its M9 strap, as a real bump lands on the strap over its whole
width. The bump rows are placed at y = 13.8 + 50j, so that four rows cover the
block's 177.7 um height. The M9 strap pairs go from every half to every
quarter bump pitch (12.5 um) and M8 from 21.6 to 10.8 um, since these layers
carry no signals. A power and drop run (``--only power,ir``) on that grid read
8.97% on VDD and 4.73% on VSS, again worst at bank 0 and at the cells of the
block's top-left corner, about 60 um along the straps from the nearest VDD
bump, while the average drop fell to 8.3 mV. The M8 and M9 straps were then
widened from 1.6 um to 2.0 um, the widest the kit allows (3.2 um stopped the
grid with PDN-0107). Run 08 gives the result.

=====================================  ===========  ===========
Grid and feed                          VDD drop     VSS drop
=====================================  ===========  ===========
one point a bump, 3 rows, M9 at 25 um  13.08%       15.64%
pads of 5 points, 4 rows, 12.5 um      8.97%        4.73%
=====================================  ===========  ===========
