.. ============================================================================
   22_release13.rst : release 1.3 sign-off from a clean checkout
   ============================================================================

===================
Run 22: release 1.3
===================

1. Result
=========

Release 1.3 of rroi is commit 02303b7. A clean clone of that commit, with
build/ pointing at an empty folder and the locked limits beside it, ran
``make signoff SIGNOFF_FLAGS=--release``. It synthesized and laid out
release 1.0, made the ECO of release 1.1 on that layout, built the grade
1067 and release 1.3 from their own copies, with release 1.3's workload
power estimate and gate before routing, wrote the views of all four, and
then ran the four sign-offs at the release bars, each followed by its own
checks. It ended::

    SIGNOFF PASS rroi: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    own checks failed: none
    6 passed, 0 failed
    SIGNOFF PASS rroi-eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    own checks failed: none
    6 passed, 0 failed
    release 1.1 checks failed: none
    2 passed, 0 failed
    SIGNOFF PASS rroi-1067: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    own checks failed: none
    6 passed, 0 failed
    grade 1067 checks failed: none
    3 passed, 0 failed
    SIGNOFF PASS rroi-lp: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    own checks failed: none
    6 passed, 0 failed
    release 1.3 checks failed: none
    6 passed, 0 failed

The lock check passed in each sign-off, with the three locked limits files
and the locked bench. The record check held every recorded figure: 20 of 20
for release 1.0 (run 13), 20 of 20 for release 1.1 (run 15), 21 of 21 for
the grade (run 18) and 20 of 20 for release 1.3 (run 20). Release 1.3's
tree stage database and final DEF were byte for byte those of run 20, and
the power gate printed::

    POWER GATE PASS: 57.28 mW estimated at the tree stage (at most 57.50),
    setup +28.1 ps, hold +6.8 ps

The whole run took 125 minutes on 8 threads, of which the gate-level
workload run for the power estimate took about 13.

2. Failed first attempt
=======================

The first clean rebuild, of commit 9a30555, stopped in release 1.3's tree
stage, after releases 1.0, 1.1 and 1.2 had been laid out and before any
sign-off::

    Error: cts_lp.tcl, 261 couldn't open
    "build/lp/layout/reports/4_1_bank_branches.rpt": no such file or directory

The stage wrote its branch report into the reports folder, which the
development build had but a build from an empty folder does not have at
that stage. Commit 02303b7 makes the folder first. The stage's database
was unchanged by the fix (same checksum), and the rebuild above started
again from an empty folder.

3. Figures
==========

The figures of each sign-off are listed below.

===================================  ==================  ==================  ==================  ==================
Figure                               rroi (1.0)          rroi-eco (1.1)      rroi-1067 (1.2)     rroi-lp (1.3)
===================================  ==================  ==================  ==================  ==================
core clock                           1.0666 ns           1.0666 ns           0.9375 ns           1.0666 ns
setup slack, func SS                 +32.1 ps            +28.4 ps            +44.1 ps            +53.2 ps
hold slack, func FF                  +8.6 ps             +8.6 ps             +6.8 ps             +0.9 ps
synthesized cells, cell area         52,005, 10,440 um2  51,603, 10,442 um2  52,278, 10,519 um2  51,434, 10,364 um2
power at the workload (TT)           63.45 mW            63.45 mW            72.17 mW            57.09 mW
workload cycles                      31,370              31,370              31,370              31,370
samples per cycle, bin latency       1.637, 9 cycles     1.637, 9 cycles     1.637, 9 cycles     1.637, 9 cycles
===================================  ==================  ==================  ==================  ==================

4. Bad inputs
=============

On the same build, each own check then ran on its broken input, and each
refused it::

    make own-checks-bad         bad-input demonstrations failed: none, 6 passed, 0 failed
    make eco-own-checks-bad     6 passed, 0 failed; release 1.1: 3 passed, 0 failed
    make g1067-own-checks-bad   6 passed, 0 failed; grade 1067: 3 passed, 0 failed
    make lp-own-checks-bad      6 passed, 0 failed; release 1.3: 6 passed, 0 failed

The release 1.3 set holds its abstract with a stream pin moved by one
track, a floorplan log that records a start of 48.1%, release 1.1's layout
and a copy with bank 5 hung on its tap for the branch check, the bank
wrapper with its enable one cycle late, release 1.0's RTL as the golden of
the RTL proof, and the power gate held to 57.0 mW.

5. Open and not run
===================

As listed in the README's Status section. Nothing failed, and
signoff/pending is empty.
