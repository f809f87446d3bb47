.. ============================================================================
   18_grade1067_signoff.rst : whole sign-off of speed grade 1067
   ============================================================================

====================================
Run 18: speed grade 1067 sign-off
====================================

1. Result
=========

The whole sign-off of the grade (``signoff run signoff/rroi_1067.toml -j 8
--record``) ran on the layout of run 17, whose inputs commit 325de17 holds
unchanged (that commit changed only the generated design description's flow
entry). It wrote the grade's rows of runs/signoff.csv, against which later
runs are held, and ended::

    SIGNOFF PASS rroi-1067: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The lock check passed with the grade's limits included unchanged. The frozen
check held ports, pins, pin order and outline to release 1.1's final layout
(4 of 4 items). Every figure equalled run 17's. The own checks on the
grade's build (``make g1067-own-checks``) and their bad inputs are recorded
in section 4.

2. Figures beside release 1.1
=============================

Release 1.1's figures are those of its sign-off (runs 15 and 16). Slack by
class is the routed worst setup slack at SS of each class of paths (``make
g1067-classes``), each release on its own functional constraints.

=====================================  ======================  ======================
Figure                                 Release 1.1             Grade 1067
=====================================  ======================  ======================
core clock                             1.0666 ns               0.9375 ns
setup slack, func SS (sign-off)        +28.4 ps                +44.1 ps
hold slack, func FF and SS             +8.6, +23.4 ps          +6.8, +22.7 ps
setup unit, lanes, sampler             +27.0, +44.1, +60.9     +31.0, +43.8, +60.0
bin sum, queue, fetch                  +67.2, +59.1, +27.7     +53.8, +42.2, +65.1
tiles, grant loop, crossbar            +86.0, +137.5, +290.3   +75.4, +77.9, +188.7
SRAM pins                              +578.0 ps               +451.1 ps
SLVT share of cells                    within 35%              5.2%
synthesized cells, placed cells        51,603, 61,250          52,278, 61,797
cell area                              10,442 um2              10,519 um2
starting utilization                   46.6% (release 1.0's)   46.8% (at most 48%)
crossbar global-route usage            33.8%                   33.8%
hold delay cells                       3,454                   3,460
clk insertion, mean at SS and FF       282.1, 166.3 ps         281.4, 166.6 ps
clk skew, port register spread (SS)    19.3 ps, 7.0 ps         19.4 ps, 5.3 ps
clock pin slew, worst at TT            26.5 ps                 26.7 ps
power at the workload (TT)             63.45 mW                72.17 mW
of which SRAMs, leakage                45.38 mW, 1.13 mW       51.50 mW, 1.14 mW
static drop VDD, VSS                   1.60%, 1.59%            1.41%, 1.35%
DRC markers judged, router             0, 0                    0, 0
samples per cycle, per ns              1.637, 1.535            1.637, 1.746
bin latency                            9 cycles                9 cycles
coverage, lines and branches           99.7%, 99.4%            99.7%, 99.4%
mutants, general and control           96.7%, 100%             96.7%, 100%
=====================================  ======================  ======================

The SRAM figures rest on a typical-only Liberty view, with 3 mW (release
1.1) and 3.42 mW (grade) added for each SRAM, so power and drop are
estimates. The drop is lower in the grade although the current is 14%
higher: its worst points lie elsewhere (VDD at (189.0, 43.5) um, VSS at a
crossbar flip-flop at (160.9, 18.9) um), and the sign-off reads 9.9 and
9.4 mV there.

3. Excerpts
===========

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
        (period/clk: the workload test=workload runs clk at 0.938 ns, and the
        mode func signs it off at 0.9375 ns)
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
        note: survivor 8 (all): rroi_clock_gate.v:12: ... test_enable stuck at 1
        at pin SE of u_datapath.u_crossbar.g_bank_word[7].u_gate_word.u_icg

The exceptions check passed with the grade's seven exceptions (the two
crossing bounds and their hold exclusions, the reset bound and its hold
exclusion, and the case analysis on ``scan_en``), each with its written
reason, the bounds at 0.9375 ns.

4. Own checks
=============

``make g1067-own-checks`` on this build passed 6 of 6 own checks and 3 of 3
grade checks::

    SCAN PASS: 32 chains shifted for 714 cycles
    XPROP PASS: control outputs known for 1000 clk and 109 ring_clk cycles after reset
        (RTL and synthesized netlist)
    VT PASS: SLVT share 5.2% of cells, within 35%
    CLOCKS PASS func SS, TT, FF and shift SS, TT, FF
        FIGURE func SS clk: 14187 sinks, 1942 buffers, 175 clock gates,
        insertion 284.5 to 314.9 ps, skew 30.4 ps, worst slew 50.9 ps
    TARGETS PASS
    VIEWS PASS top, netlist func and netlist shift, at SS and FF; GDS PASS
    RTL PASS: 28 files in build/1067/src/rtl equal those in build/eco/src/rtl
    PINS PASS: 726 pins with 2942 lines of direction, use and shape equal in both abstracts
    PASS starting utilization 46.8% at most 48%
    FLOORPLAN PASS

``make g1067-own-checks-bad`` passed 6 of 6 and 3 of 3: each check failed on
its broken input (a cut chain and two swapped chains, a reset taken out of
the RTL, every cell renamed to SLVT, an untreed placement and a 20 ps clock
slew limit, a notch moved to the upper left, a truncated Liberty view, a
changed operator in the setup unit's RTL, a stream pin moved by one track,
and a floorplan log that records a start of 48.1%).

5. Open and not run
===================

The surviving mutant is release 1.0's: a clock gate's test pin stuck high,
which changes only power. The own four-state reset simulation runs the
locked bench, whose core period is fixed at 1.0667 ns; the reset runs of the
sign-off's bench cover the grade's clock. The sign-off's rtl check leaves
1,021 of 43,844 compare points to 20,000 random cycles, as in release 1.1
(1,082). The sign-off's equiv check proves the routed netlist equal to the
synthesized one in full, and the own proof of ``make g1067-equivalence``
(run in CI) proves the placed netlist equal to the grade's RTL in full. The DRC
deck ran on 90 of the die's 450 windows, as the sign-off draws them.
