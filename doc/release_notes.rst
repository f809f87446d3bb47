.. ============================================================================
   release_notes.rst : releases of rroi, their commits and sign-off runs
   ============================================================================

=========================
kinnow-rroi Release Notes
=========================

Every release of ``rroi`` is the same L-shaped ASAP7 hard macro, with release
1.0's outline, ports, pins and pin order. Each release has its own build
folder and sign-off configuration. A release is a commit that was rebuilt
from a clean checkout with ``make signoff SIGNOFF_FLAGS=--release`` and ended
``SIGNOFF PASS`` at the release bars. The releases are listed below with the
sign-off run of each and the run that rebuilt it (records in runs/).

=======  ================================================  ===================  ===================
Release  Content                                           Sign-off run,        Release commit,
                                                           commit               rebuild run
=======  ================================================  ===================  ===================
1.0      the block at 937.5 MHz                            13, 123fc41          95fbee4, 14
1.1      ECO on release 1.0's routed database, stray       15, 35ac23e          2b5dfe7, 16
         read beats dropped
1.2      speed grade 1067, at 1066.7 MHz                   18, 325de17          86784f3, 19
1.3      power recovery, SRAM bank clocks gated            20, 7868649          02303b7, 22
1.4      spare cells for metal-only fixes, constant read   23, 843c07c          e595481, 24
         bits on tie cells
=======  ================================================  ===================  ===================

1. Release 1.0
==============

Release 1.0 is the block at 937.5 MHz, built from the RTL in rtl/ and the
testbench in tb/ with its own constraints and flow. It is signed off by
signoff/rroi.toml against the specification's limits in
signoff/rroi.limits.toml.

The closure sign-off, run 13 (commit 123fc41), ended ``SIGNOFF PASS``.
Release 1.0 is commit 95fbee4. Rebuilt from a clean checkout at the release
bars (run 14), it reproduced every figure of run 13, and the own checks
passed. The throughput figures are those of run 11 (commit 7c843cb) and of
run 13. The hold cell count of 3,454, down from 11,282 in run 08, follows
the trial layouts of run 12 (commit f8c1ef9) and was measured in run 13.
The release 1.0 column of the README's targets table gives the figures.

2. Release 1.1 (functional ECO)
===============================

Release 1.1 is a functional ECO on the routed database of release 1.0
(commit 95fbee4). A read beat whose ID has no burst outstanding (a 65th
beat, for example) is now taken and dropped, and sets STATUS bit 2. Release
1.0 wrote such a beat into the slot of its ID. The ID register reads
0x524F4902. Every other behaviour, cycle count and figure of the bench is
release 1.0's.

The RTL and bench change only through the patches in eco/, which make
applies to a copy in build/eco/src. Release 1.0 keeps its RTL, constraints,
flow and sign-off. ``make eco`` builds the release, and signoff/rroi_eco.toml
signs it off with its frozen table and ECO goals.

The ECO added 37 gates and removed 7, moved no cell, and re-routed 102 nets.
Its whole sign-off ended ``SIGNOFF PASS`` (run 15, commit 35ac23e). Release
1.1 is commit 2b5dfe7. Rebuilt from a clean checkout with ``make signoff
SIGNOFF_FLAGS=--release``, which rebuilds and signs off both releases, it
ended ``SIGNOFF PASS`` for each, and the own checks passed on both builds
(run 16).

The pictures below show the new gates (red) beside the fetch unit's beat
slice and beside the ring's read multiplexer, with the fill put back
(orange) and the re-routed wires (blue). ``make eco-picture`` draws both
from the ECO's DEF.

.. figure:: images/rroi_eco_fetch.png
   :width: 300px
   :alt: ECO gates beside the fetch unit's beat slice

   ECO gates beside the fetch unit's beat slice

.. figure:: images/rroi_eco_ring.png
   :width: 300px
   :alt: ECO gates beside the ring's read multiplexer

   ECO gates beside the ring's read multiplexer

3. Release 1.2 (speed grade 1067)
=================================

Release 1.2 is speed grade 1067. It is release 1.1's RTL and bench,
unchanged, re-implemented from synthesis at 1066.7 MHz (0.9375 ns), the
LPDDR5X-8533 command clock. It keeps release 1.1's outline and pins, so the
NPU floorplan takes either part. The grade has its own constraints
(constraints/rroi_1067_*.sdc), build folder (build/1067) and stages
(flow/grade_1067.mk), which reuse release 1.0's stage scripts on the grade's
settings and constraints. Its views and sign-off (signoff/rroi_1067.toml)
are its own too. The sign-off applies the grade's limits (clock 0.9375 ns,
crossings 0.9375 ns, SRAMs at 3.42 mW) and holds ports, pins, pin order and
outline frozen against release 1.1. Specification section 14 and
Integration Notes section 11 describe the grade.

Synthesis at the grade's clock, Vt by slack and repair at placement and
after the tree closed every class of paths. No macro, pin or RTL line moved.
The layout was built in run 17 (commit 4bed052), and the whole sign-off on
it ended ``SIGNOFF PASS`` (run 18, commit 325de17). The own checks passed on
the grade's build. Release 1.2 is commit 86784f3. Rebuilt from a clean
checkout with ``make signoff SIGNOFF_FLAGS=--release``, which now rebuilds
and signs off releases 1.0, 1.1 and the grade, it ended ``SIGNOFF PASS`` for
each of the three. Every record check held its recorded figures, and the own
checks passed on all three builds (run 19).

.. figure:: images/rroi_1067_layout.png
   :width: 360px
   :alt: Routed rroi, speed grade 1067

   Routed rroi, speed grade 1067 (``make g1067-picture``)

3.1 Figures beside release 1.1
------------------------------

The grade's figures below are from run 17's layout (commit 4bed052) and run
18's sign-off on the same layout (commit 325de17). Release 1.1's are from
runs 15 and 16. Slack by class is the routed worst setup slack at SS of the
paths that end in each unit (``make g1067-classes``), each release at its
own clock. The fetch class includes the path from ``axi_rid`` to
``axi_error_event``.

=================================================  ===============================  ===============================
Figure                                             Release 1.1 (1.0666 ns)          Grade 1067 (0.9375 ns)
=================================================  ===============================  ===============================
Setup slack, func SS, sign-off                     +28.4 ps                         +44.1 ps
Hold slack, func FF and SS                         +8.6, +23.4 ps                   +6.8, +22.7 ps
Slack by class: setup unit, lanes, sampler         +27.0, +44.1, +60.9 ps           +31.0, +43.8, +60.0 ps
Bin sum, queue, fetch                              +67.2, +59.1, +27.7 ps           +53.8, +42.2, +65.1 ps
Tiles, grant loop, crossbar, SRAM pins             +86.0, +137.5, +290.3,           +75.4, +77.9, +188.7,
                                                   +578.0 ps                        +451.1 ps
SLVT share (own Vt check, at most 35%)             met                              5.2%
Synthesized, placed cells                          51,603, 61,250                   52,278, 61,797
Cell area                                          10,442 um2                       10,519 um2
Starting utilization (at most 48% for the grade)   46.6% (release 1.0's floorplan)  46.8%
Crossbar region, global-route usage                33.8%                            33.8%
Hold delay cells                                   3,454                            3,460
``clk`` insertion, mean at SS and FF               282.1, 166.3 ps                  281.4, 166.6 ps
``clk`` skew, port register spread (SS)            19.3, 7.0 ps                     19.4, 5.3 ps
Power at the workload, TT (estimate)               63.45 mW                         72.17 mW
Of which SRAMs                                     45.38 mW (3 mW each added)       51.50 mW (3.42 mW each added)
Of which leakage                                   1.13 mW                          1.14 mW
Static drop VDD, VSS (estimate)                    1.60%, 1.59%                     1.41%, 1.35%
DRC markers judged, router markers                 0, 0                             0, 0
Samples per cycle, samples per ns                  1.637, 1.535                     1.637, 1.746
Bin latency                                        9 cycles                         9 cycles
=================================================  ===============================  ===============================

The 1.637 samples a cycle assume a memory that answers 100 cycles after the
address handshake, which is 93.75 ns at the grade. The cycle model predicts
1.632 at 107 cycles and 1.628 at 114 cycles (106.9 ns). The prediction was
committed before the grade's sign-off (model/latency_1067.txt, ``make
model-latency``).

4. Release 1.3 (power recovery)
===============================

Release 1.3 is release 1.1's function, cycle counts, outline and pins at
937.5 MHz, with the clock of each SRAM bank gated by its registered bank
enable, so an idle bank's SRAM sees no clock edge. The gate is added by
eco/bank_gate.patch, which make applies after release 1.1's patches to the
release's copy in build/lp/src. The release is built anew from synthesis in
its own folder (build/lp, flow/lp.mk). It reuses release 1.0's stage
scripts, settings and constraints except for the tree stage
(flow/cts_lp.tcl). That stage places each bank's gate at the head of its
branch, next to an ungated tap chosen by timing, and drives the buffer chain
to the SRAM's clock pin from it. Routing waits until the workload power,
estimated on the tree stage's netlist, lies under 57.5 mW. Specification
section 15 and Integration Notes section 12 describe the release.

The sign-off (signoff/rroi_lp.toml) applies release 1.0's limits with power
at most 58.0 mW and the workload at exactly 31,370 cycles, and holds ports,
pins, pin order and outline frozen against release 1.1. The whole sign-off
ended ``SIGNOFF PASS`` at 57.09 mW against release 1.1's 63.45 mW (run 20,
commit 7868649), and the own checks passed on the release's build. Release
1.3 is commit 02303b7. Rebuilt from a clean checkout with ``make signoff
SIGNOFF_FLAGS=--release``, which now rebuilds and signs off releases 1.0,
1.1, 1.2 and 1.3, it ended ``SIGNOFF PASS`` for each of the four. Every
record check held its recorded figures, and release 1.3's layout came out
byte for byte as in run 20. The own checks passed on all four builds and
refused their broken inputs (run 22).

.. figure:: images/rroi_lp_layout.png
   :width: 600px
   :alt: Release 1.3, bank gates and branches

   Release 1.3, with each bank's gate (purple), its chain buffers (orange)
   and the branch wires to its SRAM (``make lp-picture``)

4.1 Figures beside release 1.1
------------------------------

Release 1.3's figures below are from run 20 (commit 7868649). Release 1.1's
are from run 19, whose sign-off reproduced runs 15 and 16. Specification
section 15.8 gives the full table.

===================================================  ========================  ====================================
Figure                                               Release 1.1               Release 1.3
===================================================  ========================  ====================================
Power at the workload, TT (estimate)                 63.45 mW                  57.09 mW (goal at most 58.0 mW)
SRAMs by Liberty, added                              21.38 mW, 24.00 mW        15.49 mW, 24.00 mW
Clock network, other sequential, combinational       5.22, 6.82, 6.03 mW       4.88, 6.76, 5.97 mW
Leakage, SRAMs and cells                             1.03, 0.10 mW             1.03, 0.10 mW
SRAM clock rises a cycle                             1.00 in every bank        0.698 to 0.712, each bank's enable
                                                                               duty
Power estimated at the tree stage                    \-                        57.28 mW (release 1.1 routed:
                                                                               63.49 mW estimated)
Bank-branch arrival against its registers' mean, SS  \-                        0.9 to 12.3 ps early
Bank-branch arrival against its registers' mean, FF  \-                        7.8 ps early to 0.9 ps late
Bank-branch slew at the SRAM pin, SS                 \-                        25.3 to 26.5 ps
Bank-branch slew at the SRAM pin, FF                 \-                        14.1 to 15.5 ps
Clock gates, bank gates                              181, none                 189, ICGx1 to ICGx3
Hold cells, of which on SRAM inputs                  3,454, 770                2,750, 737
Setup slack SS, hold slack FF and SS                 +28.4, +8.6, +23.4 ps     +53.2, +0.9, +7.2 ps
Synthesized and placed cells                         51,603, 61,250            51,434, 59,963
Cell area                                            10,442 um2                10,364 um2
``clk`` and ``ring_clk`` mean arrival at SS          280.9, 187.8 ps           275.9, 144.1 ps
Static drop VDD, VSS                                 1.60%, 1.59%              1.44%, 1.10%
Current on each rail                                 90.6 mA                   81.6 mA
DRC markers judged, router markers                   0, 0                      0, 0
Samples a cycle, workload cycles, latency            1.637, 31,370, 9 cycles   1.637, 31,370, 9 cycles
===================================================  ========================  ====================================

5. Release 1.4 (spare cells)
============================

Release 1.4 is release 1.3's function, cycle counts, bank clock gates,
outline and pins at 937.5 MHz, built anew with 62 groups of spare cells
over the standard-cell area and with the revision byte of ``ID`` and the
reserved ``STATUS`` bits 3 to 7 on kept tie cells, so that a later function
fix can be made in the metal and via layers alone. The tie bits are added
by eco/tie_bits.patch, which make applies after release 1.3's patches to the
release's copy in build/spare/src. The release is built in its own folder
(build/spare, flow/spare.mk). It reuses release 1.0's stage scripts and
release 1.3's tree stage, and adds the spare stage after global placement
(flow/spares.tcl), a finish step after the tree (flow/cts_spare.tcl) that
clocks the spare flip-flops from the nearest ungated register leaf and
sizes the ungated leaf buffers to their loads, and a hold ECO on the routed
database (flow/hold_eco.tcl). Specification section 16 describes the
release, and the Interface Specification, section 6.1, the bits that a
metal-only fix can change.

The sign-off (signoff/rroi_spare.toml) applies release 1.3's limits and
holds ports, pins, pin order and outline frozen against release 1.1. The
whole sign-off ended ``SIGNOFF PASS`` at 57.14 mW (run 23, commit 843c07c),
and the own checks passed on the release's build and refused their broken
inputs. Release 1.4 is commit e595481. Rebuilt from a clean checkout with
``make signoff SIGNOFF_FLAGS=--release``, which now rebuilds and signs off
releases 1.0 to 1.4, it ended ``SIGNOFF PASS`` for each of the five. Every
record check held its recorded figures, the final DEFs of releases 1.3 and
1.4 came out byte for byte as in runs 20 and 23, and the own checks passed
on all five builds and refused their broken inputs (run 24).

.. figure:: images/rroi_spare_layout.png
   :width: 600px
   :alt: Release 1.4, spare groups

   Release 1.4, with each spare group (orange on ``clk``, violet on
   ``ring_clk``) and its 18 um reach (``make spare-picture``)

5.1 Figures beside release 1.3
------------------------------

The figures of release 1.4 are listed below beside release 1.3's. Power,
current and drop are at the workload's activity at TT.

===================================================  ========================  ====================================
Figure                                               Release 1.3 (run 20)      Release 1.4 (run 23)
===================================================  ========================  ====================================
Power at the workload                                57.09 mW                  57.14 mW, of which spare cells
                                                                               0.14 mW
Power estimated at the tree stage                    57.28 mW                  57.41 mW
Setup slack SS, hold slack FF and SS                 +53.2, +0.9, +7.2 ps      +74.2, +7.9, +24.3 ps
Synthesized cells                                    51,434                    51,691, of which 13 tie cells
Placed cells, design and spares                      59,963                    60,605 and 1,054
Cell area, design and spares                         10,364 um2                10,426 and 129 um2
Starting utilization                                 46.5%                     47.0% with the spares
Hold cells, of which on SRAM inputs                  2,750, 737                3,030, 907, and one ECO delay cell
Scan chains                                          165, 30 of 458, 439       169, 30 of 462, 439
Static drop VDD, VSS                                 1.44%, 1.10%              1.18%, 1.01%
Current on each rail                                 81.6 mA                   81.6 mA
DRC markers judged, router markers                   0, 0                      0, 0
Samples a cycle, workload cycles, latency            1.637, 31,370, 9 cycles   1.637, 31,370, 9 cycles
===================================================  ========================  ====================================
