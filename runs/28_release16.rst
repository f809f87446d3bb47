.. ============================================================================
   28_release16.rst : release 1.6 port reset fix and sign-off
   ============================================================================

=============================================
Run 28: release 1.6, port flops before reset
=============================================

1. Cause
========

In releases 1.0 to 1.5 the port flops ``roi_ready``, ``address_valid``
(``axi_arvalid``), ``axi_rready`` and ``bin_tvalid`` are cleared by the
fan-out resets ``rst_front``, ``rst_fetch`` and ``rst_data``, which are
high from the third ``clk`` edge after the synchronizer first samples
``rst_n`` low. The port flops therefore clear at the fourth edge, the same
edge as their units, and the fourth edge still samples them high. A
descriptor, read address, read beat or bin offered then is handed over
while the unit behind the port is already in reset, and the descriptor
never gives a bin or an error. The bench judged the ports on the falling
edge after the fourth rising edge, where they are already low, so it never
saw the handshake. Every release from 1.0 to 1.5 has the same reset path.

2. Fix
======

Release 1.6 clears each port flop from the synchronizer's output as well
as from its unit's reset (eco/port_reset.patch), so the port flops fall at
the third edge and the units still clear at the fourth. It also reads
revision 0x04. The bench patch (eco/tb_port_reset.patch) judges the four
outputs as each rising edge samples them and opens the core reset run with
every port open as ``rst_n`` falls (Specification, section 18.7). The
layout is a metal-only change of release 1.5's routed layout: 8 spare cells
of groups 30, 29, 27, 07, 08 and 24 AND each port flop's old next value
with ``core_reset_n``, and three read terms move between tie cells for the
revision (flow/port_edit.txt, Specification section 18.4). Releases 1.0 to
1.5 are kept as released.

3. Trials
=========

The edit list was run on copies of release 1.5's final database, four to
eight threads each, and the nets and layers changed were read with
scripts/metal_layers.py against release 1.5's final DEF. Trials A to D
predate the revision moves, which add 5 nets in the committed stage.

=====  ===================================================  ====  ======================
Trial  Routing                                              Nets  Layers changed
=====  ===================================================  ====  ======================
A      release 1.5's stage, global routes on M2 to M5       19    M1 to M7, V1 to V6
B      as A, detailed routing held to M6                    2039  M1 to M7, V1 to V6
C      as A, the southern ANDs on a buffer of group 19      21    M1 to M7, V1 to V6
D      as A and as C, global routes on M2 to M4             19,   M1 to M7, V1 to V6
                                                            21
E      as A, with the revision moves (committed)            24    M1 to M7, V1 to V6
=====  ===================================================  ====  ======================

In every trial but B the detailed router took a long net of the fix onto
M7: the western buffer's vertical run of 45 um from ``roi_ready`` down to
the AXI4 flops in A and E, and ``port_clear_n`` or the eastern buffer's net
in C and D. Holding the detailed router under M7 made it route 2,039 nets
again, as it did for release 1.5, so the committed stage is release 1.5's
unchanged and the fix changes every routing layer. Only the power layers
are kept.

4. Fix record
=============

The spares and ties used, the release 1.5 nets taken and the nets routed
again are listed in Specification sections 18.4 and 18.5. The record
(``make port-record``) reads::

    nets routed again: 24
    special nets: unchanged
    layers changed: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    layers unchanged: M8 M9 V7 V8 V9 Pad

The router moved no net that the edit did not touch. The worst changed
path keeps +289.1 ps of setup at SS (into ``axi_rready``) and +28.4 ps of
hold at FF (the synchronizer into ``rst_fetch``), and the worst transition
on a changed net is 155.0 ps at SS on the synchronizer's QN, against 320
ps. The slack by class (``make port-classes``) equals release 1.5's within
0.5 ps in every class for setup at SS and hold at FF. The output class
gains 6.7 ps of hold at SS, since ``bin_tvalid``'s data, its worst hold
path in release 1.5, now passes the AND. The fix is drawn on release 1.5's
layout in doc/images/rroi_port_fix.png.

5. Sign-off
===========

The whole sign-off (``signoff run signoff/rroi_port.toml -j 8 --out
build/signoff/rroi-port --record``, 33 minutes, 12.5 GB at most) ran at
commit 8c1229c on the layout of the stage of commit 248137e, which later
commits do not change, and wrote the rroi-port rows of runs/signoff.csv.
It ended::

    PASS  frozen       11 of 11 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS rroi-port: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The frozen check found 0 cells added, removed, resized or moved, 0 changes
to ports, pins, pin order, outline, placement, clock tree and base layers,
0 changes on V7, M8, V8 and M9, and 24 nets routed again against the goal
of at most 24. The figures beside release 1.5's are listed below.

==============================  ==================  ==================
Figure                          Release 1.5 (25)    Release 1.6 (28)
==============================  ==================  ==================
Setup, func SS                  +74.2 ps            +74.2 ps
Hold, func FF and SS            +8.2, +25.2 ps      +8.1, +24.2 ps
Power at the workload           57.136 mW           57.137 mW
Static drop VDD, VSS            1.18%, 1.01%        1.18%, 1.01%
Workload cycles, latency        31,370, 9           31,370, 9
Lines, branches covered         99.7%, 99.4%        99.7%, 99.4%
Mutants, all and control        96.7%, 100%         96.7%, 100%
Nets routed again               26                  24
==============================  ==================  ==================

The mutants' one survivor is every release's clock gate test enable stuck
at 1. The own checks on the release's build (``make port-own-checks``) passed 6
of 6 and 5 of 5, the scan shift through all 32 chains (718 cycles) and the
four-state reset on the fix's routed netlist among them, with an SLVT share
of 4.1%. Each of their bad inputs (``make port-own-checks-bad``) was
refused, 6 of 6 and 6 of 6, the last being release 1.6's bench on release
1.5's RTL. The pins check first failed because this build held no release
1.1 abstract to compare with, and passed once release 1.0's layout and
release 1.1's ECO and views were built from the same checkout. The four-state
reset check's bad input first found no reset line to drop, since release
1.6's copy writes ``bin_tvalid``'s reset on a line of its own, and takes
that line since commit 7667ab4.

6. Equivalence and bench
========================

The fix's routed netlist is proved in release 1.5's two steps: release
1.6's RTL against its synthesized netlist, and that netlist against the
fix's, with release 1.5's four spare flip-flops named as their RTL
registers. Both end equivalent in about ten seconds each. A copy of the
fix's netlist with ``bin_tvalid``'s flop back on its old next value ends
NOT-EQUIVALENT on ``bin_tvalid``. With the flop's new term left on its
TIELO instead, the checker answered INCONCLUSIVE (no relation between the
registers), so the demonstration uses the old next value. Release 1.6's RTL
with ``port_rst`` at 0 and the revision at 0x03, and release 1.5's RTL, are
each equivalent to release 1.5's synthesized netlist, and the untied RTL is
not (a difference on ``axi_rready``).

The bench patch passes 16 of 16 bench items on release 1.6's RTL. On
release 1.5's RTL (``make port-bench-release15``) it fails 3 of 16. Its
core reset run prints::

    BENCH FAIL cycle 518: core reset: rising edge 4 after rst_n fell samples
    roi_ready, axi_arvalid, axi_rready, bin_tvalid high

The core and ring reset run fails on the same check, and the runs ``ring``
and ``reset_ring,reset_both`` read ``ID`` 0x524F4903 where 0x524F4904 is
expected. Four mutants written by hand, each taking ``port_rst`` off one
port flop's reset in release 1.6's RTL, were run on ``reset_core`` alone,
and each failed at cycle 518 naming its port (for example ``rising edge 4
after rst_n fell samples axi_rready high``).

7. Review
=========

The fix was reviewed after trial A by reading, by comparing the layouts'
netlists and DEFs pin by pin, and by simulating release 1.5's and release
1.6's RTL side by side over 8 seeds of 12 core resets at random phases.
Release 1.5 took 2 to 8 handshakes a run at or after the fourth edge and
release 1.6 none, with no other difference at the outputs. The eight
findings (Design Review, section 10) were all mended before this run: the
bench patch and the bench's check at the fourth edge, the frozen layers and
the goal, the revision 0x04, the Integration Notes, the figures of section
18 and the edge count.

8. Not checked
==============

Release 1.6 was signed off on the development build, whose release 1.5
layout was rebuilt from commit 8003b8e before the fix. Run 29 rebuilt it
from a clean checkout on its own, and no release run of all seven has been
made, so it has no release commit. Edges are counted at the synchronizer, so at the pins the ports can
fall one edge earlier than the count gives, which no check judges. ``rst_n``
pulses shorter than the minimum length are not covered. A second draw of
mutants was not run.

9. Continuous integration
=========================

CI gains release 1.6's source copy, the lock, design and bench of its copy,
and both proofs against release 1.5's synthesized netlist, for 35 steps. A
clean clone of e50ca6c, with an empty HOME and nothing else running, passed
``35 passed, 0 failed`` in 10.1 minutes (604 s), the lanes in 598 s. The
release's bench took 115 s and its proofs, with the synthesis of release
1.5's copy, 82 s.
