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
sign-off run of each, the run that rebuilt it (records in runs/) and
whether it is offered for integration.

=======  ================================================  ===================  ===================  ===========
Release  Content                                           Sign-off run,        Release commit,      Status
                                                           commit               rebuild run
=======  ================================================  ===================  ===================  ===========
1.0      the block at 937.5 MHz                            13, 123fc41          95fbee4, 14          withdrawn
1.1      ECO on release 1.0's routed database, stray       15, 35ac23e          2b5dfe7, 16          withdrawn
         read beats dropped
1.2      speed grade 1067, at 1066.7 MHz                   18, 325de17          86784f3, 19          withdrawn
1.3      power recovery, SRAM bank clocks gated            20, 7868649          02303b7, 22          withdrawn
1.4      spare cells for metal-only fixes, constant read   23, 843c07c          e595481, 24          withdrawn
         bits on tie cells
1.5      metal-only fix of release 1.4, STATUS bit 3       25, 16b3ac9          9292499, 27          withdrawn
         flags a dropped beat, revision 0x03
1.6      metal-only fix of release 1.5, port flops         28, 8c1229c          0c15b7f, 31          offered
         cleared before their units, revision 0x04
1.7      release 1.2 with the port flops cleared before    30, 6bf2567          0c15b7f, 31          offered
         their units, laid out anew at 1066.7 MHz,
         revision 0x05
=======  ================================================  ===================  ===================  ===========

Releases 1.0 to 1.5 are withdrawn and are not for integration. They carry
a fault at the ports: when ``rst_n`` falls in traffic, ``roi_ready``,
``axi_arvalid``, ``axi_rready`` and ``bin_tvalid`` are still high at the
fourth ``clk`` edge, where the units behind them are already in reset, so a
descriptor, read address, read beat or bin can be handed over there and is
lost. This breaks the rule that no port takes a transfer while the logic
behind it is in reset (Specification, section 18.1). Release 1.6 replaces
releases 1.0, 1.1, 1.3, 1.4 and 1.5 at 937.5 MHz, and release 1.7 replaces
release 1.2 at 1066.7 MHz. Both are built in the same outline and pins, so
the NPU floorplan's slot is unchanged.

The withdrawn releases' sources, patches, scripts and sign-off
configurations stay in the tree, because the offered releases are built on
them. Release 1.6 is built on the patches of releases 1.1 to 1.5 and on the
layouts of releases 1.4 and 1.5, release 1.7 on release 1.2's sources and
stages, and both are held to release 1.1's layout at the block's edge.
``make signoff`` still rebuilds and signs off every release, the withdrawn
ones as they were released, and ``make signoff-offered`` signs off releases
1.6 and 1.7 alone. Sections 1 to 6 describe the withdrawn releases as they
were released.

1. Release 1.0 (withdrawn)
==========================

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

The RTL was frozen at commit 3521602, which also fixed the outline
(248.886 x 177.660 um, 44,217 um2, the L core at 46% utilization). The one
later RTL change is the tracker's window prefetch of commit 41be421, made for
the throughput goal and recorded in run 11. The outline was kept, and the
first synthesis after the change starts at 46.7% of the same L core. Later
releases leave rtl/ and tb/ as release 1.0's and change them only through
the patches in eco/, which make applies to copies under build/ (sections 2,
4 and 5).

1.1 Listed items
----------------

The items below concern release 1.0 and every later release. None of them
fails a check.

- One drawn mutant survives the bench in every release. It holds a clock
  gate's test pin high, in run 13 the gate of the crossbar's bank-word
  register for bank 7. The register behind the gate then loads in cycles
  where its content is never selected, so only power changes, and the
  sign-off's bench may not look inside the design. Runs 15, 18 and 23 record
  the same survivor (Design Review, section 2, W3).
- The sign-off takes at most 12 bench runs, so the ring-reset and
  both-reset tests share one run (``test=reset_ring,reset_both``), and the
  cases of release 1.1 join existing runs (Specification, section 13).
- The kit's technology LEF has no OVERLAP layer, so the LEF view states the
  L by obstructions. A placer reserves the whole bounding rectangle, and the
  Integration Notes, section 2.1, say how to place the NMS block in the
  notch.
- The sign-off's rtl check proves all but about 1,000 of the 43,844 compare
  points of the synthesized netlist against the RTL, and checks those in
  20,000 random cycles (1,082 points left in release 1.1 and 1,021 for the
  grade, run 18). The own equivalence proof of the placed netlist against
  the RTL (``make equivalence``, ``make g1067-equivalence``) is complete.
- The block's current at the workload is known at TT only, where the
  sign-off computes power (90.6 mA on each rail for release 1.1, 103.1 mA
  for the grade). Currents at SS and FF were not computed for any release
  (Integration Notes, section 10).

2. Release 1.1 (functional ECO, withdrawn)
==========================================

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

2.1 Listed items
----------------

The items below concern release 1.1, and the first two also the releases
built on it. None of them fails a check.

- The drop covers only an ID with no burst outstanding. A stale beat on an
  ID that has been requested again is still taken, so the NPU must reset the
  NoC port with ``rst_n`` or drain it before ``rst_n`` rises (Integration
  Notes, section 5).
- STATUS bit 2 is set by an error response, an ``axi_rlast`` mismatch and a
  dropped beat alike, so software cannot tell the three apart. A dropped
  beat is seen at the ports only as ``axi_rready`` taking it, with no other
  sign while a fetch on another ID is pending (Interface Specification,
  section 6.1).
- A single equivalence proof of the routed ECO netlist against the patched
  RTL ended undecided after 13 minutes. The change is proved in two steps
  instead, the patched RTL against its synthesized netlist and then that
  netlist against the routed ECO netlist, and both steps end equivalent
  (``make eco-equivalence``, run 15).
- The sign-off's frozen check leaves filler and decap cells out, and fails
  on a listed name that matches no change. The 56 fill cells that the ECO
  removed are therefore not in the frozen table, and run 15 records them
  (Design Review, section 5, E2).

3. Release 1.2 (speed grade 1067, withdrawn)
============================================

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

3.2 Listed items
----------------

The items below concern the grade. Neither fails a check.

- The own four-state reset simulation runs the locked bench (tests/xprop/),
  whose core period is fixed at 1.0667 ns, so on the grade it checks the
  reset at release 1.0's clock ratio. The reset runs of the sign-off's bench
  (``test=reset_core``, ``test=reset_ring,reset_both``) run at the grade's
  0.9375 ns (Design Review, section 6, G3).
- The rebuilt ``ring_clk`` tree arrives about 45 ps earlier at SS than
  release 1.1's, and ``clk`` is within 1 ps of release 1.1's mean
  (Integration Notes, section 11.2).

4. Release 1.3 (power recovery, withdrawn)
==========================================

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

4.2 Listed items
----------------

The items below concern release 1.3. None of them fails a check.

- The worst hold slack is +0.9 ps at FF, on the path from ``scan_in[4]`` to
  the scan input of a fetch buffer flip-flop whose clock arrives late behind
  its clock gate. The tree stage repaired hold with a 5 ps margin, and
  routing took 4 ps of it. The slack is positive in both modes
  (Specification, section 15.8, and run 20).
- The power goal has 0.9 mW of margin, little more than one bank's saving of
  about 0.74 mW, so a bank gate held open would fail it. A mutant that holds
  a gate's enable or test enable high changes only power and cannot be seen
  at the ports. The bank gate testbench (tests/bank_gate/) sees it at the
  SRAM pin, and the sign-off's power goal sees it on a layout
  (Specification, sections 15.6 and 15.7).
- The bank wrapper ``rroi_bank`` gains a ``scan_en`` input for the gate's
  test enable, and the block's ports do not change. For the RTL proof
  against release 1.1, release 1.1's copy gains that pin on the boxed
  wrapper (tests/cases/bank_box_pin.patch). Both RTLs are compared with a
  synthesized netlist of release 1.3's RTL, because the equivalence checker
  takes only a gate netlist as the candidate (tool settings in tools/,
  section 8).
- Run 20's layout went through routing before the workload power estimate
  existed. The estimate on the same tree database (57.28 mW) came
  afterwards, and the flow now waits for it before routing. The repair
  step's power recovery, tried on the tree stage (run 21), saved 0.03 mW and
  broke hold at FF, so it is not applied (Specification, section 15.6).
- ``make lp-layout`` does not build release 1.3's bank-branch timing reports
  (``make lp-branch-timing`` does), because flow/lp.mk names their list in
  the layout target before it sets the list. Release 1.3's make file is
  released and stays as it is.

5. Release 1.4 (spare cells, withdrawn)
=======================================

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

5.2 Listed items
----------------

The items below concern release 1.4. None of them fails a check.

- The equivalence checker's own setting for spare registers is refused for
  this design, because it needs every register of the candidate to have a
  reset and 14,342 of 14,657 have none (tool settings in tools/, section 9).
  The placed netlist is proved with the spare flip-flops in it and the
  registers not paired one to one, and the 124 spare flip-flops are listed
  beside the report (Specification, section 16.7).
- The 44 tile groups leave the strips of rows between and above the SRAMs
  up to 64 um from a spare, so 18 groups are added for an 18 um reach. The
  62 groups hold 1,054 cells and 129 um2, against the plan's 42 groups and
  85 um2. The spares cost 0.27 mW at the tree-stage estimate, not the plan's
  0.1 mW. After the ungated leaf buffers were sized to their loads, the
  estimate (57.41 mW) is 0.09 mW under the 57.5 mW that routing waits for
  (Specification, sections 16.3 and 16.5).
- The spare flip-flops are clocked from the nearest ungated register leaf
  after the tree is built, and the tree builder does not balance them. The
  farthest lies at the end of a 72 um route to its leaf and has the tree's
  worst clock-pin slew, 35.2 ps at TT (limit 60 ps). The spare flip-flops
  cannot be marked do-not-touch, because the stitch, the tree and hold
  repair must connect their pins, and the own spare check finds them
  unchanged (Specification, sections 16.4 and 16.8).
- The spare check bounds each kind's reach at 20 um on cell centres, 1.3 um
  above the worst (18.7 um), so the loss of a group in a crowded area is
  seen by the group count (62) rather than by the reach (Specification,
  section 16.7).

6. Release 1.5 (metal-only fix, withdrawn)
==========================================

Release 1.5 is release 1.4's routed layout with ``STATUS`` bit 3, a sticky
flag set by a dropped beat alone, and the revision of ``ID`` at 0x03
(0x524F4903), made in the metal and via layers alone from release 1.4's
spare cells and tie cells. Every cell, place and base layer, the fill and
the clock tree of release 1.4 are kept. The RTL change is eco/drop_flag.patch
and the bench change eco/tb_drop.patch, which make applies after release
1.4's patches to the release's copy in build/metal/src. The layout is one
scripted stage on release 1.4's final database (flow/metal.tcl), driven by
an edit list (flow/metal_edit.txt) that names every pin it moves and maps
each new RTL register to its spare flip-flop. Specification section 17
describes the release, and the Interface Specification, section 6.1, the
new bit.

The sign-off (signoff/rroi_metal.toml) applies release 1.3's limits and
holds ports, pins, pin order, outline, placement, clock tree and base layers
frozen against release 1.4, with M7, V6 and the power layers, and bounds the
nets routed again at 26, as the fix's trial gave. The whole sign-off ended
``SIGNOFF PASS`` at 57.14 mW (run 25, commit 16b3ac9), and the own checks
passed on the release's build and refused their broken inputs. The release
run from a clean checkout of b430a92 (run 26) built release 1.5's layout
without its reference synthesis, so its sign-off stopped; commit f1bb35d
adds it. Release 1.5 is commit 9292499. Rebuilt from one clean checkout with
``make signoff SIGNOFF_FLAGS=--release``, with releases 1.0 to 1.4 (run 27),
it ended ``SIGNOFF PASS`` for each of the six, every recorded figure held,
and each release's own checks passed and refused their broken inputs. The
run took 4 hours 22 minutes, above the four hours aimed at, on a machine
where each phase took about 1.5 times as long as in run 26 (run 27,
section 2).

.. figure:: images/rroi_metal_fix.png
   :width: 600px
   :alt: Release 1.5, the metal fix

   Release 1.5 on release 1.4's layout, with the spare cells and read terms
   that the fix uses ringed and its added wires in red (``make
   metal-picture``)

6.1 Figures beside release 1.4
------------------------------

The figures of release 1.5 are listed below beside release 1.4's. Power,
current and drop are at the workload's activity at TT.

===================================================  ========================  ====================================
Figure                                               Release 1.4 (run 23)      Release 1.5 (run 25)
===================================================  ========================  ====================================
Power at the workload                                57.14 mW                  57.14 mW
Setup slack SS, hold slack FF and SS                 +74.2, +7.9, +24.3 ps     +74.2, +8.2, +25.2 ps
New paths, setup SS and hold FF                      -                         +190.5 ps and +16.1 ps or more
Placed cells, design and spares                      60,605 and 1,054          the same, 12 spares and one spare
                                                                               TIEHI in use
Cells added, removed, resized, moved                 -                         0, 0, 0, 0
Nets routed again                                    -                         26
Layers changed                                       -                         M1 to M6, V1 to V5
Static drop VDD, VSS                                 1.18%, 1.01%              1.18%, 1.01%
Current on each rail                                 81.6 mA                   81.6 mA
DRC markers judged, router markers                   0, 0                      0, 0
Samples a cycle, workload cycles, latency            1.637, 31,370, 9 cycles   1.637, 31,370, 9 cycles
===================================================  ========================  ====================================

6.2 Listed items
----------------

The items below concern release 1.5. None of them fails a check.

- Bits 2 and 3 of ``STATUS`` pass separate synchronizers, so for one ring
  cycle after a change a read can show one changed and not the other. They
  agree within three ring cycles, and software reads ``STATUS`` twice
  before it tells a dropped beat from a failed burst (Interface
  Specification, section 6.1).
- One job of the equivalence checker, the fix's routed netlist against the
  RTL, stayed undecided after about ten minutes. The fix is proved in two
  steps, the RTL against its synthesized netlist and that netlist against
  the fix's, with the four used spare flip-flops named as their RTL
  registers (tool settings in tools/, section 10, and run 25).
- The global router is held to M2 to M5, and the detailed router took one
  via of the drop link up to M6, so the fix changes M1 to M6 and V1 to V5.
  Holding the detailed router under M7 made it report every upper-layer
  wire of the block (run 25).
- The bench cannot see in which cycle a commit applies, so the case of a
  drop in the commit's cycle rests on a sweep of 40 offsets in which bits 2
  and 3 must end alike. Drops are injected only while the read port is
  quiet, and the drop after ``rst_n`` is taken when ``axi_rready`` rises,
  6 cycles after the reset, which no check bounds (run 25).
- A second draw of the sign-off's mutants (seed 2) caught 24 of 30. Its 10
  survivors lie in logic older than release 1.5, and release 1.4's bench
  leaves them too. The sign-off's own draw catches 29 of 30 (run 25).

7. Release 1.6 (metal-only fix)
===============================

Release 1.6 is release 1.5's routed layout with the four port flops cleared
from the core reset synchronizer, one ``clk`` edge before the units behind
them, and the revision of ``ID`` at 0x04 (0x524F4904), made in the metal
and via layers alone from release 1.4's spare cells and tie cells. Every
cell, place and base layer, the fill and the clock tree of release 1.5 are
kept. The RTL change is eco/port_reset.patch and the bench change
eco/tb_port_reset.patch, which make applies after release 1.5's patches to
the release's copy in build/port/src. The layout is release 1.5's scripted
stage (flow/metal.tcl) on release 1.5's final database, driven by its own
edit list (flow/port_edit.txt). Specification section 18 describes the
release, and the Interface Specification, section 7, the ports around the
core reset.

The sign-off (signoff/rroi_port.toml) applies release 1.3's limits and
holds ports, pins, pin order, outline, placement, clock tree, base layers
and the power layers frozen against release 1.5, and bounds the nets routed
again at 24, as the fix's trial gave. The whole sign-off ended ``SIGNOFF
PASS`` at 57.14 mW (run 28, commit 8c1229c), and the own checks passed on
the release's build and refused their broken inputs. A clean checkout of
6bf50a1 rebuilt releases 1.4 to 1.6 and release 1.1's views, with every
final DEF byte for byte as in run 28, and release 1.6's sign-off at the
release bars ended ``SIGNOFF PASS`` with every recorded figure held (run
29). Release 1.6 is commit 0c15b7f. Rebuilt from one clean checkout with
``make signoff SIGNOFF_FLAGS=--release``, with release 1.7 (run 31), it
ended ``SIGNOFF PASS``, every recorded figure held, and its own checks
passed and refused their broken inputs.

.. figure:: images/rroi_port_fix.png
   :width: 600px
   :alt: Release 1.6, the metal fix

   Release 1.6 on release 1.5's layout, with the spare cells and port flops
   that the fix uses ringed and its added wires in red (``make
   port-picture``)

7.1 Figures beside release 1.5
------------------------------

The figures of release 1.6 are listed below beside release 1.5's. Power,
current and drop are at the workload's activity at TT.

===================================================  ========================  ====================================
Figure                                               Release 1.5 (run 25)      Release 1.6 (run 28)
===================================================  ========================  ====================================
Port outputs at the fourth edge after ``rst_n``      high if high before       low
falls
``ID``                                               0x524F4903                0x524F4904
Power at the workload                                57.14 mW                  57.14 mW
Setup slack SS, hold slack FF and SS                 +74.2, +8.2, +25.2 ps     +74.2, +8.1, +24.2 ps
Changed paths, setup SS and hold FF                  +190.5 ps and +16.1 ps    +289.1 ps and +28.4 ps or more
                                                     or more
Placed cells, design and spares                      60,605 and 1,054          the same, 8 more spares in use and
                                                                               three tie moves
Cells added, removed, resized, moved                 0, 0, 0, 0                0, 0, 0, 0
Nets routed again                                    26                        24
Layers changed                                       M1 to M6, V1 to V5        M1 to M7, V1 to V6
Static drop VDD, VSS                                 1.18%, 1.01%              1.18%, 1.01%
DRC markers judged, router markers                   0, 0                      0, 0
Samples a cycle, workload cycles, latency            1.637, 31,370, 9 cycles   1.637, 31,370, 9 cycles
===================================================  ========================  ====================================

7.2 Listed items
----------------

The items below concern release 1.6. None of them fails a check.

- The detailed router took the western buffer's vertical run onto M7, so
  the fix changes every routing layer, M1 to M7 and V1 to V6, and keeps
  only the power layers. Holding the global routes to M2 to M4, or giving
  the two southern ports a buffer of their own, still took a long net onto
  M7, and holding the detailed router under M7 routed 2,039 nets again
  (run 28).
- The edges are counted at the synchronizer's first stage. A reset that
  falls shortly after a clock edge at the pins is sampled by that edge, so
  at the pins the ports can fall one edge earlier than the count gives
  (Interface Specification, section 7).

8. Release 1.7 (grade 1067, port flops in reset)
================================================

Release 1.7 is speed grade 1067 with the four port flops cleared from the
core reset synchronizer, one ``clk`` edge before the units behind them, and
the revision of ``ID`` at 0x05 (0x524F4905). Release 1.2 has no spare
cells, so the release is release 1.2's RTL with the change, synthesized and
laid out anew at 1066.7 MHz by release 1.2's stages, settings and
constraints in the same outline and pins. The RTL change is
eco/port_reset_1067.patch and the bench change eco/tb_port_reset_1067.patch,
release 1.6's changes applied to release 1.1's RTL and bench, which make
applies after release 1.1's patches to the release's copy in
build/port1067/src (flow/port_1067.mk). Specification section 19 describes
the release, and Integration Notes section 16 what differs for the NPU.

The sign-off (signoff/rroi_port1067.toml) applies the grade's limits and
holds ports, pins, pin order and outline frozen against release 1.1, as
release 1.2's does. The whole sign-off ended ``SIGNOFF PASS`` at +51.4 ps
of setup and 72.16 mW (run 30, commit 6bf2567), and the own checks passed on
the release's build and refused their broken inputs. Release 1.7's bench
fails on release 1.2's RTL in ``reset_core`` at the fourth edge, as it
must. Release 1.7 is commit 0c15b7f. Rebuilt from one clean checkout with
``make signoff SIGNOFF_FLAGS=--release``, with release 1.6 (run 31), it
ended ``SIGNOFF PASS``, every recorded figure held, the final DEF came out
byte for byte as in run 30, and its own checks passed and refused their
broken inputs.

.. figure:: images/rroi_port1067_layout.png
   :width: 360px
   :alt: Routed rroi, release 1.7

   Routed rroi, release 1.7 (``make port1067-picture``)

8.1 Figures beside release 1.2
------------------------------

The figures of release 1.7 are listed below beside release 1.2's.
Specification section 19.4 gives the full table. Power, current and drop
are at the workload's activity at TT, simulated at the grade's clock.

===================================================  ========================  ====================================
Figure                                               Release 1.2 (run 18)      Release 1.7 (run 30)
===================================================  ========================  ====================================
Port outputs at the fourth edge after ``rst_n``      high if high before       low
falls
``ID``                                               0x524F4902                0x524F4905
Setup slack SS, hold slack FF and SS                 +44.1, +6.8, +22.7 ps     +51.4, +8.3, +22.9 ps
Power at the workload, of which SRAMs                72.17, 51.50 mW           72.16, 51.55 mW
Static drop VDD, VSS                                 1.41%, 1.35%              1.53%, 1.87%
Synthesized cells, hold delay cells                  52,278, 3,460             51,974, 3,442
DRC markers judged, router markers                   0, 0                      0, 0
Samples a cycle, workload cycles, latency            1.637, 31,370, 9 cycles   1.637, 31,370, 9 cycles
===================================================  ========================  ====================================

8.2 Listed items
----------------

The items below concern release 1.7. None of them fails a check.

- The edges are counted at the synchronizer's first stage, as in release
  1.6. A reset that falls shortly after a clock edge at the pins is sampled
  by that edge, so at the pins the ports can fall one edge earlier than the
  count gives. The bench has no clock insertion delay and counts at the
  synchronizer (Interface Specification, section 7).
- The bench's directed case drops ``rst_n`` a quarter period after a rising
  edge only. Resets at other phases are judged by the random core resets of
  the same run, which do not hold every port open.
- ``STATUS`` bit 3 reads 0, as in release 1.2, so a dropped beat and a
  failed burst look alike to software (Integration Notes, section 14.1).
- The own four-state reset simulation runs the locked bench at release
  1.0's period of 1.0667 ns, as for release 1.2 (Design Review, section 6,
  G3).
- Repair at placement rebuffered the scan input of chain 13 with a pair of
  inverters. The floorplan check now follows inverters on scan paths, and a
  copy of the placed layout with that chain cut shows that it still fails
  on a broken chain (Specification, section 19.2).
