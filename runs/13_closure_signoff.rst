.. ============================================================================
   13_closure_signoff.rst : whole sign-off after the tracker, grid and hold work
   ============================================================================

==============================
Run 13: closure sign-off
==============================

1. Result
=========

The whole sign-off (``signoff run signoff/rroi.toml -j 8 --record``) ran on
the layout of commit 123fc41, rebuilt from synthesis, and passed every check
that applies. It ended::

    SIGNOFF PASS rroi: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The run wrote runs/signoff.csv, against which later runs are held, so its
record check compared nothing. The own checks (``make own-checks``) passed,
6 of 6, and each refused its broken input (``make own-checks-bad``, 6 of 6).
signoff/pending is empty.

2. Figures
==========

The main figures of the run are listed below beside those of run 08.

=================================  ==================  ==================
Figure                             Run 08              Run 13
=================================  ==================  ==================
setup slack, func SS               +45.3 ps            +32.1 ps
hold slack, func FF                +6.4 ps             +8.6 ps
clock latency, skew (SS)           294 ps, 18.8 ps     281 ps, 19.3 ps
port register spread (SS)          12.3 ps             7.0 ps
static drop VDD, VSS               8.40%, 4.38%        1.60%, 1.59%
power at the workload (TT)         55.9 mW             63.5 mW
samples per cycle, workload        0.499 (first)       1.637 (sustained)
samples per cycle, stress run      -                   0.501
bin latency                        9 cycles            9 cycles
synthesized cells, registers       50,520, 14,203      52,005, 14,344
placed cells                       67,404              61,220
hold delay cells                   11,282              3,454
cell area, macro area              10,754, 5,618 um2   10,440, 5,618 um2
die                                248.886 x 177.660   248.886 x 177.660
coverage, lines and branches       99.7%, 99.3%        99.7%, 99.4%
mutants, general and control       83.3%, 100%         96.7%, 100%
DRC markers judged, router         0, 0                0, 0
=================================  ==================  ==================

The sustained workload of run 13 is the dense sorted scene of the
specification, section 8.3. Run 08 measured the first workload, which is now
the stress run.

3. Power split
==============

The sign-off counts each SRAM at its Liberty power plus the configured 3 mW,
which the design review's finding V4 keeps as a margin. Of the 63.5 mW at
the workload, 45.4 mW are in the banks (21.4 mW from their Liberty view and
24.0 mW added) and 18.1 mW in the cells: 5.2 mW in the clock network, 6.8 mW
in other sequential cells, 6.0 mW in combinational cells, and 1.1 mW of
leakage over all. At 0.7 V that is about 91 mA on each rail.

4. Hold cells
=============

The final stage counts 3,454 hold delay cells (232 um2) among 61,228 cells:
2,315 on register D pins, 770 on SRAM inputs, 279 on scan links (56 of them
between clock gates), and 90 elsewhere. Run 12 gives the cause and the
change that removed 8,700 of them.

5. Open and not run
===================

One drawn mutant survives: a clock gate's test pin stuck high on the
crossbar's bank-word register for bank 7. That register then loads in
cycles where its content is never selected, so only power changes, and the
sign-off's bench may not look inside the design. The SRAM's views are
typical only, so every figure that rests on its timing or power is an
estimate, as the sign-off notes. The DRC deck ran on 90 of the die's 450
windows, as the sign-off's sampling draws them.
