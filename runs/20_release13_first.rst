.. ============================================================================
   20_release13_first.rst : release 1.3 first layout and sign-off
   ============================================================================

=============================================
Run 20: release 1.3, gated banks, first build
=============================================

1. Result
=========

Release 1.3 (eco/bank_gate.patch on release 1.1's copy, flow/lp.mk) was
synthesized, placed, given its gated bank branches, routed and signed off on
its first full build. The whole sign-off (``signoff run signoff/rroi_lp.toml
-j 8 --out build/signoff/rroi-lp --record``, 26.6 minutes) ran on the layout
built from commit 7868649 and wrote the rroi-lp rows of runs/signoff.csv.
It ended::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS rroi-lp: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The power goal is met at 57.09 mW against at most 58.0 mW, and the workload
took exactly 31,370 cycles. The own checks on the release's build (``make
lp-own-checks``) passed 6 of 6 and 5 of 5, and each of their bad inputs
(``make lp-own-checks-bad``) was refused, 6 of 6 and 5 of 5.

2. Tree stage trials
====================

The tree stage (flow/cts_lp.tcl) was run three times on the same placed
database before the layout went on. The figures are the stage's own
estimates at SS from placement parasitics.

=====  ===============================================  ==================  ======================
Trial  Branch build                                     SRAM pin slew, SS   Arrival off the target
=====  ===============================================  ==================  ======================
1      gate and first buffer at the tap, last buffer    42 to 69 ps         0.3 to 21.9 ps
       short of the pin, gate sized after the choice
2      last buffer at the SRAM pin, gate sized after    25 to 26 ps         up to 25.8 ps early
       the choice
3      last buffer at the pin, gate sized in each       25 to 26 ps         0.6 to 8.5 ps
       trial, one buffer more also tried
=====  ===============================================  ==================  ======================

In trial 1 the chain was placed as release 1.0 places it, with its first
buffer at the tap. A bank with one or two buffers then drove up to 34 um of
wire to the 25 fF SRAM pin from a buffer near the tap, and banks 4 and 5
reached 68 and 69 ps at SS. Trial 2 moved the last buffer onto the pin, but
sized the gate only after the tap had been chosen with an ICGx1. The larger
gates that the slew bound then asked for made the branches up to 25.8 ps
early. Trial 3, the committed script, sizes the gate within each trial
before the branch is timed, and also tries each tap with one buffer more.

3. Figures
==========

The routed branch timing comes from ``make lp-branch-timing``, a session
for each corner on the final layout with its parasitics. The offset is the
SRAM pin's arrival less the mean arrival of the 138 registers that drive and
take the bank's pins.

====  =================  =======  ==============  ==============  =========
Bank  Gate               Buffers  SS offset, ps   FF offset, ps   Slew SS
====  =================  =======  ==============  ==============  =========
0     ICGx2_ASAP7_75t_L  3        -5.3            -2.4            25.3 ps
1     ICGx2_ASAP7_75t_L  4        -12.3           -5.1            25.3 ps
2     ICGx3_ASAP7_75t_L  3        -1.3            +0.9            25.3 ps
3     ICGx2_ASAP7_75t_L  3        -2.6            -1.2            25.3 ps
4     ICGx1_ASAP7_75t_L  2        -0.9            -1.1            26.1 ps
5     ICGx2_ASAP7_75t_L  2        -5.8            -4.5            26.2 ps
6     ICGx2_ASAP7_75t_L  2        -12.2           -7.8            26.3 ps
7     ICGx2_ASAP7_75t_L  4        -11.4           -7.3            26.5 ps
====  =================  =======  ==============  ==============  =========

The slews at FF are 14.1 to 15.5 ps. The worst clock pin slew of the whole
tree is 48.0 ps at SS, 36.2 ps at TT and 32.5 ps at FF (own clock check).

The power split is printed by ``python3 scripts/power_split.py
build/signoff/rroi-lp/power/instances.tsv``. Release 1.1's is that of run
19.

================================  ===========  ===========
Figure, mW at TT                  Release 1.1  Release 1.3
================================  ===========  ===========
Power at the workload             63.45        57.09
SRAMs by Liberty                  21.38        15.49
SRAMs, 3 mW each added            24.00        24.00
Clock network                     5.22         4.88
of which bank gates and chains    0.21         0.20
Other sequential                  6.82         6.76
Combinational                     6.03         5.97
Leakage, SRAMs and cells          1.03, 0.10   1.03, 0.10
================================  ===========  ===========

Other figures of the sign-off: setup +53.2 ps at SS, hold +0.9 ps at FF
and +7.2 ps at SS, 51,434 synthesized and 59,963 placed cells, 10,364 um2
of cells, static drop 1.44% on VDD and 1.10% on VSS, 0 judged DRC markers,
1.637 samples a cycle and 9 cycles of latency. The hold delay cells number
2,750 (1,830 register D, 737 SRAM input, 155 scan link, 28 other), against
3,454 in release 1.1.

4. Weaknesses
=============

- The worst hold slack, +0.9 ps at FF, is the path from ``scan_in[4]`` to
  the scan input of a fetch buffer flip-flop behind its clock gate, whose
  clock arrives late. The tree stage repaired hold with a 5 ps margin, and
  routing took 4 ps of it. It is positive in both modes, and release 1.1
  had +8.6 ps.
- The layout went through routing before the workload power estimate of
  the tree stage existed. The estimate was made afterwards on the same tree
  database (section 5).
- The router log ends with 264 markers on M4 and M5, as for releases 1.0,
  1.1 and 1.2, which the sign-off's own router check does not find (0
  markers).

5. Power estimate at the tree stage
===================================

The workload was simulated on the tree stage's netlist and its activity
read with placement parasitics at TT (``make lp-power-estimate``). The same
estimate on release 1.1's routed layout gave 63.49 mW with its parasitics
and 63.71 mW with placement parasitics, against the sign-off's 63.45 mW.

==================================  ========  ========
Figure, mW at TT                    Estimate  Sign-off
==================================  ========  ========
Release 1.1, routed                 63.49     63.45
Release 1.3, tree stage             57.28     57.09
==================================  ========  ========

The estimate put each bank's SRAM clock at 0.698 to 0.712 rises a cycle,
its enable's duty on the workload.
