.. ============================================================================
   README.rst : table of implementation and verification runs
   ============================================================================

=============
rroi run list
=============

Each run that decided something has a record in this folder. The table below
gives the stage each reached and its main figures; slack is at the slow
corner unless marked, hold at the fast corner where it was timed.

===  =======  ==================  =========  ======  =========  ========  ====  =========  ===============================
Run  Commit   Stage reached       WNS (ps)   TNS     Hold (ps)  Overflow  DRC   Area um2   Decided
===  =======  ==================  =========  ======  =========  ========  ====  =========  ===============================
01   da22735  synthesis           +2 est.    0       -          -         -     7,986      CHANNELS = 8, 32 scan chains
02   da22735  placement           +5.0       0       +24.5 SS   -         -     9,409      high synthesis effort
03   deb72c4  RTL bench           -          -       -          -         -     -          latency measured on idle engine
04   b7f5975  reset simulation    -          -       -          -         -     -          core reset 64 clk cycles
05   3521602  GDS and views       +50.1      0       +3.9       0         0     10,773     flow to sign-off layout
06   3521602  RTL bench           -          -       -          -         -     -          tracker: 0.306 to 0.499
07   940a18e  whole sign-off      +50.1      0       +3.9       0         0     10,773     IR drop 13.1%, grid redone
08   8382689  whole sign-off      +45.3      0       +6.4       0         0     10,754     IR drop 8.4%, still open
09   aa310d1  RTL bench, model    -          -       -          -         -     -          model equals RTL, 1.541 predicted
10   7c843cb  view read-back      +27.0      0       +8.6       -         -     -          LEF outline by obstructions
11   7c843cb  RTL bench, model    -          -       -          -         -     -          window prefetch: 1.637
12   f8c1ef9  trial layouts       +34.2      0       +7.8       0         -     -          gate-ordered chains, Pad feed
13   123fc41  whole sign-off      +32.1      0       +8.6       0         0     10,440     SIGNOFF PASS
14   95fbee4  release sign-off    +32.1      0       +8.6       0         0     10,440     release 1.0, clean checkout
15   35ac23e  ECO sign-off        +28.4      0       +8.6       0         0     10,442     release 1.1 ECO, SIGNOFF PASS
16   2b5dfe7  release sign-off    +28.4      0       +8.6       0         0     10,442     release 1.1, clean checkout
17   4bed052  grade 1067 trial    +44.1      0       +6.8       0         0     10,519     grade closes at 0.9375 ns
18   325de17  grade sign-off      +44.1      0       +6.8       0         0     10,519     grade 1067, SIGNOFF PASS
19   86784f3  release sign-off    +44.1      0       +6.8       0         0     10,519     release 1.2, clean checkout
20   7868649  whole sign-off      +53.2      0       +0.9       0         0     10,364     release 1.3, 57.09 mW, PASS
21   7868649  recovery trial      +33.7      -       -4.0       -         -     -          power recovery: 0.03 mW, unused
22   02303b7  release sign-off    +53.2      0       +0.9       0         0     10,364     release 1.3, clean checkout
23   843c07c  whole sign-off      +74.2      0       +7.9       0         0     10,555     release 1.4, 57.14 mW, PASS
24   e595481  release sign-off    +74.2      0       +7.9       0         0     10,555     release 1.4, clean checkout
25   16b3ac9  whole sign-off      +74.2      0       +8.2       0         0     10,555     release 1.5 metal fix, PASS
26   b430a92  release sign-off    +74.2      0       +8.2       0         0     10,555     1.0-1.4 PASS; 1.5 after f1bb35d
27   9292499  release sign-off    +74.2      0       +8.2       0         0     10,555     1.0-1.5 PASS, one checkout
28   8c1229c  whole sign-off      +74.2      0       +8.1       0         0     10,555     release 1.6 metal fix, PASS
29   6bf50a1  release sign-off    +74.2      0       +8.1       0         0     10,555     1.6 alone, clean checkout, PASS
30   6bf2567  whole sign-off      +51.4      0       +8.3       0         0     10,510     release 1.7, grade 1067, PASS
31   0c15b7f  release sign-off    +74.2      0       +8.1       0         0     10,555     1.6 and 1.7 PASS, one checkout
32   0c15b7f  release sign-off    +32.1      0       +0.9       0         0     10,440     1.0-1.5 PASS on run 31's build
===  =======  ==================  =========  ======  =========  ========  ====  =========  ===============================

Records:

* 01_first_synthesis.rst
* 02_first_placement.rst
* 03_bench_latency.rst
* 04_reset_length.rst
* 05_first_layout.rst
* 06_throughput_tracker.rst
* 07_first_signoff.rst
* 08_second_signoff.rst
* 09_model_agreement.rst
* 10_views.rst
* 11_tracker_rule.rst
* 12_hold_and_drop.rst
* 13_closure_signoff.rst
* 14_release.rst
* 15_eco.rst
* 16_release11.rst
* 17_grade1067_first.rst
* 18_grade1067_signoff.rst
* 19_release12.rst
* 20_release13_first.rst
* 21_power_recovery_trial.rst
* 22_release13.rst
* 23_release14_first.rst
* 24_release14.rst
* 25_release15.rst
* 26_release_run.rst
* 27_release_run.rst
* 28_release16.rst
* 29_release16_rebuild.rst
* 30_release17.rst
* 31_release_run.rst
* 32_withdrawn_signoff.rst

runs/signoff.csv holds the main figures of run 13 (rows rroi), of run 15
(rows rroi-eco), of run 18 (rows rroi-1067, speed grade 1067 at 0.9375 ns)
of run 20 (rows rroi-lp, release 1.3), of run 23 (rows rroi-spare,
release 1.4), of run 25 (rows rroi-metal, release 1.5), of run 28 (rows
rroi-port, release 1.6) and of run 30 (rows rroi-port1067, release 1.7),
written by the sign-off's ``--record``, against which later runs are
held.
