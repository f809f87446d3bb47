# kinnow-rroi

kinnow-rroi is the rotated ROI align engine of a detection NPU, built as one
flat ASAP7 hard macro (`rroi`) that closes at 937.5 MHz, at 1066.7 MHz as
speed grade 1067, and at 937.5 MHz with its bank clocks gated for power as
release 1.3. It takes ROI
descriptors from the NMS block, fetches feature-map tiles over a 256-bit AXI4
read master into eight 256x64 SRAM banks, samples each ROI on a 7x7 bin grid
with 2x2 bilinear samples per bin, two samples a cycle, and sends pooled INT8
bins on a 64-bit AXI4-Stream. Map size, base address and group count are set
over a daisy-chained register ring. The block is L-shaped, with its upper-right
quarter left to the NMS block.

<img src="doc/images/rroi_layout.png" alt="Routed rroi block" width="360">

**Release 1.1, signed off.** Release 1.1 is a functional ECO on the routed
database of release 1.0 (commit 95fbee4). A read beat whose ID has no burst
outstanding, a 65th beat among them, is now taken and dropped, and sets
STATUS bit 2, where release 1.0 wrote it into the slot of its ID. The ID register reads 0x524F4902.
Every other behaviour, cycle count and figure of the bench is release 1.0's.
The ECO added 37 gates and removed 7, moved no cell, and re-routed 102 nets,
and its whole sign-off ended `SIGNOFF PASS` (run 15, commit 35ac23e).
Release 1.1 is commit 2b5dfe7. Rebuilt from a clean checkout with
`make signoff SIGNOFF_FLAGS=--release`, which rebuilds and signs off both
releases, it ended `SIGNOFF PASS` for each, and the own checks passed on
both builds (run 16). Release 1.0 keeps its RTL, constraints, flow and
sign-off.

**Release 1.2, speed grade 1067, signed off.** Release 1.2 is release 1.1's
RTL and bench, unchanged, re-implemented from synthesis at 1066.7 MHz
(0.9375 ns), the LPDDR5X-8533 command clock, in release 1.1's outline and
pins, so that the NPU floorplan takes either part. It has its own
constraints (constraints/rroi_1067_*.sdc), build folder (build/1067), stages
(flow/grade_1067.mk, which reuses release 1.0's stage scripts on the grade's
settings and constraints), views and sign-off
([signoff/rroi_1067.toml](signoff/rroi_1067.toml), against the grade's
limits, with ports, pins, pin order and outline frozen against release
1.1). Synthesis at the grade's clock, Vt by slack and repair at placement and
after the tree closed every class of paths; no macro, pin or RTL line moved.
Its whole sign-off ended `SIGNOFF PASS` (run 18, commit 325de17), and the
own checks passed on its build. Release 1.2 is commit 86784f3. Rebuilt from
a clean checkout with `make signoff SIGNOFF_FLAGS=--release`, which now
rebuilds and signs off releases 1.0, 1.1 and the grade, it ended `SIGNOFF
PASS` for each of the three, every record check held its recorded figures,
and the own checks passed on all three builds (run 19). Specification
section 14 and Integration Notes section 11 describe the grade.

<img src="doc/images/rroi_1067_layout.png" alt="Routed rroi, speed grade 1067" width="360">

**Release 1.3, power recovery, signed off.** Release 1.3 is release 1.1's
function, cycle counts, outline and pins at 937.5 MHz, with each SRAM
bank's clock gated by its registered bank enable (eco/bank_gate.patch,
applied after release 1.1's patch), so that an idle bank's SRAM sees no
clock edge. It is built anew from synthesis in its own folder (build/lp,
flow/lp.mk), reusing release 1.0's stage scripts, settings and constraints
except for its tree stage (flow/cts_lp.tcl), which places each bank's gate
at the head of its branch next to an ungated tap chosen by timing and drives
the buffer chain to the SRAM's clock pin from it. Routing waits for the
workload power estimated on the tree stage's netlist to lie under 57.5 mW.
Its whole sign-off ([signoff/rroi_lp.toml](signoff/rroi_lp.toml), release
1.0's limits with power at most 58.0 mW and the workload at exactly 31,370
cycles, ports, pins, pin order and outline frozen against release 1.1)
ended `SIGNOFF PASS` at 57.09 mW against release 1.1's 63.45 mW (run 20,
commit 7868649), and the own checks passed on its build. Release 1.3 is
commit 02303b7. Rebuilt from a clean checkout with `make signoff
SIGNOFF_FLAGS=--release`, which now rebuilds and signs off releases 1.0,
1.1, 1.2 and 1.3, it ended `SIGNOFF PASS` for each of the four, every
record check held its recorded figures, release 1.3's layout came out byte
for byte as in run 20, and the own checks passed on all four builds and
refused their broken inputs (run 22). Specification section 15 and
Integration Notes section 12 describe it.

<img src="doc/images/rroi_lp_layout.png" alt="Release 1.3, bank gates and branches" width="600">

The picture of release 1.3 marks each bank's gate (purple), its chain
buffers (orange) and the branch wires to its SRAM (`make lp-picture`).

<img src="doc/images/rroi_eco_fetch.png" alt="ECO gates beside the fetch unit's beat slice" width="300">
<img src="doc/images/rroi_eco_ring.png" alt="ECO gates beside the ring's read multiplexer" width="300">

The pictures show the new gates (red) beside the fetch unit's beat slice and
the ring's read multiplexer, with the fill put back (orange) and the
re-routed wires (blue). `make eco-picture` draws them from the ECO's DEF.

## Targets and results

The table gives each target of the requirements and the figures measured for
it, with the run and commit that measured them (records in [runs/](runs/)).
The release run 14 (commit 95fbee4) rebuilt release 1.0 from a clean
checkout and reproduced every figure of run 13. The release 1.1 figures come
from the ECO's sign-off, run 15 (commit 35ac23e), and the release run 16
(commit 2b5dfe7) reproduced them. The grade 1067 figures come from its
sign-off, run 18 (commit 325de17), on the layout of run 17, and the release
run 19 (commit 86784f3) reproduced them; the grade's own limits apply to it
(clock 0.9375 ns, crossings 0.9375 ns, SRAMs at 3.42 mW). The release 1.3
figures come from its sign-off, run 20, on the layout built from commit
7868649, against its own limits (power at most 58.0 mW, workload exactly
31,370 cycles), and the release run 22 (commit 02303b7) reproduced them.

| target | limit | release 1.0 | run, commit | release 1.1 (run 15, 35ac23e) | grade 1067, release 1.2 (run 18, 325de17; run 19, 86784f3) | release 1.3 (run 20, 7868649; run 22, 02303b7) |
|---|---|---|---|---|---|---|
| core clock `clk`, setup at SS with 5% OCV | 937.5 MHz, 28 ps uncertainty | +32.1 ps worst slack, func and shift | 13, 123fc41 | +28.4 ps, on the new path from `axi_rid[1]` | 1066.7 MHz (0.9375 ns): +44.1 ps worst slack, func and shift; every class positive | +53.2 ps worst slack, func and shift |
| hold at SS and FF | 8 ps uncertainty | +8.6 ps worst (FF), +24.2 ps at SS | 13, 123fc41 | +8.6 ps (FF), +23.4 ps at SS | +6.8 ps (FF), +22.7 ps at SS | +0.9 ps (FF, `scan_in[4]` to a scan input), +7.2 ps at SS |
| ring clock `ring_clk` | 100 MHz, asynchronous | met; 63 crossings of listed schemes, each bounded to 1 ns | 13, 123fc41 | met; the same 63 crossings | met; the same 63 crossings, each bounded to 0.9375 ns | met; the same 63 crossings, each bounded to 1 ns |
| scan shift mode | both clocks 100 MHz | +573 ps setup; 32 chains shifted by the own scan simulation | 13, 123fc41 | +573 ps; 32 chains shifted | +551 ps; 32 chains shifted | +630 ps; 32 chains shifted |
| port budgets (ROI 380, AXI4 470, stream 420, ring 4000 ps) | from the mean clock arrival | met; port registers within 7.0 ps of the mean | 13, 123fc41 | met; within 7.0 ps | met, same budgets in ns; port registers within 5.3 ps of the mean | met; port registers within 7.3 ps of the mean |
| SLVT share | at most 35% of cells | met (own Vt check) | 13, 123fc41 | met (own Vt check) | 5.2% (own Vt check) | 3.2% (own Vt check) |
| outline | L, 1.4:1, upper-right quarter notched, 46% start | 248.886 x 177.660 um (44,217 um2, goal at most 44,220), frozen at the RTL freeze; 46.6% start on the new netlist | 13, 123fc41 | unchanged (frozen check) | unchanged (frozen against release 1.1); 46.8% start, at most 48% (floorplan check) | unchanged (frozen against release 1.1); 46.5% start, at most 48% (floorplan check) |
| edges and layers | interfaces on their edges; signals to M7, power M8/M9 | met (floorplan check, sign-off routing) | 13, 123fc41 | ports, pins and pin order unchanged (frozen check); LEF pins equal release 1.0's | ports, pins and pin order unchanged (frozen check); LEF pins equal release 1.1's | ports, pins and pin order unchanged (frozen check); LEF pins equal release 1.1's |
| static IR drop | at most 3% per rail, SRAMs at 3 mW, from the Pad-strap landings | 1.60% VDD, 1.59% VSS | 13, 123fc41 | 1.60% VDD, 1.59% VSS | 1.41% VDD, 1.35% VSS, SRAMs at 3.42 mW | 1.44% VDD, 1.10% VSS |
| latency, grant to bin | at most 14 cycles | 9 cycles | 13, 123fc41 | 9 cycles | 9 cycles | 9 cycles |
| throughput, sustained workload | at least 1.6 samples/cycle | 1.637 (31,370 cycles) | 11, 7c843cb; 13, 123fc41 | 1.637 (31,370 cycles) | 1.637 (31,370 cycles), 1.746 samples per ns; model 1.628 at 114 cycles of memory latency | 1.637 (exactly 31,370 cycles, goal 31,370) |
| throughput, stress workload (`test=reach`) | no target | 0.501 (37,539 cycles) | 11, 7c843cb; 13, 123fc41 | 0.501 | 0.501 | 0.501 |
| size | about 52,000 placed cells, eight 256x64 SRAMs | 52,005 synthesized, 61,220 placed with tree, hold and repair buffers | 13, 123fc41 | 61,250 placed | 52,278 synthesized, 61,797 placed | 51,434 synthesized, 59,963 placed |
| hold cells | broken down by class | 3,454 (5.6% of cells), from 11,282 in run 08 | 12, f8c1ef9; 13, 123fc41 | none added by the ECO | 3,460, by class in run 17 | 2,750 (737 on SRAM inputs, 770 in release 1.1) |
| ECO bounds | goals from the trial run | - | - | 37 cells added, 7 removed, 0 moved, 102 nets re-routed (at most 37, 7, 0, 102) | - | - |
| frozen layout | ports, pins, pin order, outline, clock tree, placement | - | - | 0 changes beyond the 7 removed gates | ports, pins, pin order, outline: 0 changes | ports, pins, pin order, outline: 0 changes |
| DRC, LVS, routing | no marker beyond a stock block's | 0 judged DRC markers, LVS clean, 0 router markers | 13, 123fc41 | 0, LVS clean, 0 | 0, LVS clean, 0 | 0, LVS clean, 0 |
| RTL checks | coverage 90%, mutants 85% | 99.7% lines, 99.4% branches; mutants 96.7% (control 100%) | 13, 123fc41 | 99.7%, 99.4%; mutants 96.7% (control 100%) | 99.7%, 99.4%; mutants 96.7% (control 100%) | 99.7%, 99.4%; mutants 96.7% (control 100%) |
| power at the workload | reported | 63.5 mW (45.4 mW in the SRAMs with 3 mW each added, typical corner) | 13, 123fc41 | 63.5 mW | 72.17 mW (51.50 mW in the SRAMs with 3.42 mW each added, typical corner) | 57.09 mW, goal at most 58.0 mW (39.49 mW in the SRAMs with 3 mW each added, typical corner) |

Open: no target. Every target above is met in each release, and
signoff/pending is empty. The Status section lists what stays open without
failing a check.

## Speed grade 1067 beside release 1.1

Grade figures are from run 17's layout (commit 4bed052) and run 18's
sign-off (commit 325de17, same layout); release 1.1's from runs 15 and 16.
Slack by class is the routed worst setup slack at SS of the paths that end in
each unit (`make g1067-classes`), each release at its own clock.

| figure | release 1.1 (1.0666 ns) | grade 1067 (0.9375 ns) |
|---|---|---|
| setup slack, func SS, sign-off | +28.4 ps | +44.1 ps |
| hold slack, func FF and SS | +8.6, +23.4 ps | +6.8, +22.7 ps |
| slack by class: setup unit, lanes, sampler | +27.0, +44.1, +60.9 ps | +31.0, +43.8, +60.0 ps |
| bin sum, queue, fetch (incl. `axi_rid` to `axi_error_event`) | +67.2, +59.1, +27.7 ps | +53.8, +42.2, +65.1 ps |
| tiles, grant loop, crossbar, SRAM pins | +86.0, +137.5, +290.3, +578.0 ps | +75.4, +77.9, +188.7, +451.1 ps |
| SLVT share (own Vt check, at most 35%) | met | 5.2% |
| synthesized, placed cells | 51,603, 61,250 | 52,278, 61,797 |
| cell area | 10,442 um2 | 10,519 um2 |
| starting utilization (at most 48% for the grade) | 46.6% (release 1.0's floorplan) | 46.8% |
| crossbar region, global-route usage | 33.8% | 33.8% |
| hold delay cells | 3,454 | 3,460 |
| `clk` insertion, mean at SS and FF | 282.1, 166.3 ps | 281.4, 166.6 ps |
| `clk` skew, port register spread (SS) | 19.3, 7.0 ps | 19.4, 5.3 ps |
| power at the workload, TT (estimate) | 63.45 mW | 72.17 mW |
| of which SRAMs, leakage | 45.38 mW (3 mW each added), 1.13 mW | 51.50 mW (3.42 mW each added), 1.14 mW |
| static drop VDD, VSS (estimate) | 1.60%, 1.59% | 1.41%, 1.35% |
| DRC markers judged, router markers | 0, 0 | 0, 0 |
| samples per cycle, samples per ns | 1.637, 1.535 | 1.637, 1.746 |
| bin latency | 9 cycles | 9 cycles |

The 1.637 samples a cycle assume a memory that answers 100 cycles after the
address handshake, 93.75 ns at the grade. The cycle model predicts 1.632 at
107 cycles and 1.628 at 114 cycles (106.9 ns), committed before the grade's
sign-off (model/latency_1067.txt, `make model-latency`).

## Release 1.3 beside release 1.1

Release 1.3's figures are from run 20 (commit 7868649); release 1.1's from
run 19, whose sign-off reproduced runs 15 and 16. Specification section
15.8 gives the full table.

| figure | release 1.1 | release 1.3 |
|---|---|---|
| power at the workload, TT (estimate) | 63.45 mW | 57.09 mW (goal at most 58.0 mW) |
| SRAMs by Liberty, added | 21.38 mW, 24.00 mW | 15.49 mW, 24.00 mW |
| clock network, other sequential, combinational | 5.22, 6.82, 6.03 mW | 4.88, 6.76, 5.97 mW |
| leakage, SRAMs and cells | 1.03, 0.10 mW | 1.03, 0.10 mW |
| SRAM clock rises a cycle | 1.00 in every bank | 0.698 to 0.712, each bank's enable duty |
| power estimated at the tree stage | - | 57.28 mW (release 1.1 routed: 63.49 mW estimated) |
| bank-branch arrival against its registers' mean, SS and FF | - | 0.9 to 12.3 ps early; 7.8 ps early to 0.9 ps late |
| bank-branch slew at the SRAM pin, SS and FF | - | 25.3 to 26.5 ps; 14.1 to 15.5 ps |
| clock gates, bank gates | 181, none | 189, ICGx1 to ICGx3 |
| hold cells, of which on SRAM inputs | 3,454, 770 | 2,750, 737 |
| setup slack SS, hold slack FF and SS | +28.4, +8.6, +23.4 ps | +53.2, +0.9, +7.2 ps |
| synthesized and placed cells, cell area | 51,603, 61,250, 10,442 um2 | 51,434, 59,963, 10,364 um2 |
| `clk` and `ring_clk` mean arrival at SS | 280.9, 187.8 ps | 275.9, 144.1 ps |
| static drop VDD, VSS; current on each rail | 1.60%, 1.59%; 90.6 mA | 1.44%, 1.10%; 81.6 mA |
| DRC markers judged, router markers | 0, 0 | 0, 0 |
| samples a cycle, workload cycles, latency | 1.637, 31,370, 9 cycles | 1.637, 31,370, 9 cycles |

## Status

The closure sign-off (run 13, commit 123fc41) and the release sign-off
(run 14, commit 95fbee4, clean checkout, `--release`) of release 1.0, the
ECO's sign-off of release 1.1 (run 15, commit 35ac23e) and its release
sign-off (run 16, commit 2b5dfe7, clean checkout, `--release`), and the
sign-off of speed grade 1067 (run 18, commit 325de17), and the sign-off of
release 1.3 (run 20, commit 7868649) and the release sign-off of all four
(run 22, commit 02303b7, clean checkout, `--release`) passed every check
that applies. The
own checks passed on all four builds and refused their broken inputs. signoff/pending is empty: no target is open. What stays listed,
without failing a check:

- One drawn mutant survives in both releases: a clock gate's test pin stuck
  high. The register behind it then loads in cycles where its content is
  never selected, so only power changes, and the sign-off's bench may not
  look inside the design.
- The sign-off takes at most 12 bench runs, so the ring-reset and
  both-reset tests share one run, and the cases of release 1.1 join
  existing runs.
- The kit's technology LEF has no OVERLAP layer, so the LEF view states the
  L by obstructions; a placer reserves the bounding rectangle, and the
  integration notes say how to place the NMS block in the notch.
- The drop of release 1.1 covers only an ID with no burst outstanding. A
  stale beat on an ID that has been requested again is still taken, so the
  NPU must reset the NoC port with `rst_n` or drain it before `rst_n` rises
  (Integration Notes, section 5).
- STATUS bit 2 is set by an error response, an `axi_rlast` mismatch and a
  dropped beat alike, so software cannot tell the three apart. A dropped
  beat is seen at the ports only as `axi_rready` taking it, with no other
  sign while a fetch on another ID is pending.
- A single equivalence proof of the routed ECO netlist against the patched
  RTL ended undecided after 13 minutes. It is proved in two steps instead
  (patched RTL against its synthesized netlist, that netlist against the
  routed ECO netlist), each EQUIVALENT (`make eco-equivalence`).
- The sign-off's frozen check leaves filler and decap cells out, and fails
  on a listed name that matches no change, so the 56 fill cells that the
  ECO removed are not in the frozen table; run 15 records them.
- Grade 1067: the own four-state reset simulation runs the locked bench
  (tests/xprop/), whose core period is fixed at 1.0667 ns, so on the grade
  it checks the reset at release 1.0's clock ratio. The reset runs of the
  sign-off's bench (`test=reset_core`, `test=reset_ring,reset_both`) run at
  the grade's 0.9375 ns.
- The block's current at the workload is known at TT only, where the
  sign-off computes power (103.1 mA a rail for the grade, 90.6 mA for
  release 1.1); currents at SS and FF were not computed.
- Grade 1067: the rebuilt `ring_clk` tree arrives about 45 ps earlier at SS
  than release 1.1's (Integration Notes, section 11.2); `clk` is within
  1 ps of release 1.1's mean.
- In every release, the sign-off's rtl check proves all but about 1,000 of
  the 43,844 compare points of the synthesized netlist against the RTL, and
  checks those in 20,000 random cycles; the own equivalence proof of the
  placed netlist against the RTL (`make equivalence`, `make
  g1067-equivalence`) is complete.

- Release 1.3: the worst hold slack is +0.9 ps at FF, on the path from
  `scan_in[4]` to the scan input of a fetch buffer flip-flop whose clock
  arrives late behind its clock gate; the tree stage repaired hold with a
  5 ps margin and routing took 4 ps of it. It is positive in both modes.
- Release 1.3: the power goal has 0.9 mW of margin, little more than one
  bank's saving of about 0.74 mW, so a bank gate held open would fail it. A
  mutant that holds a gate's enable or test enable high changes only power
  and cannot be seen at the ports; the bank gate testbench
  (tests/bank_gate/) sees it at the SRAM pin, and the sign-off's power goal
  on a layout.
- Release 1.3: the bank wrapper `rroi_bank` gains a `scan_en` input for the
  gate's test enable (the block's ports do not change). For the RTL proof
  against release 1.1, release 1.1's copy gains that pin on the boxed
  wrapper (tests/cases/bank_box_pin.patch), and both RTLs are compared with
  a synthesized netlist of release 1.3's RTL, since the equivalence checker
  takes a gate netlist as the candidate only (tools/README.rst, section 8).
- Release 1.3: run 20's layout went through routing before the workload
  power estimate existed; the estimate on the same tree database (57.28 mW)
  came afterwards, and the flow now waits for it before routing. The
  repair step's power recovery, tried on the tree stage (run 21), saved
  0.03 mW and broke hold at FF, so it is not applied.

The SRAM model has a typical view only, so every figure that rests on its
timing or power is an estimate. Flat timing across a hierarchy does not
apply, since the block is one flat level.

RTL freeze: the RTL was frozen at commit 3521602, with the outline that it
set (248.886 x 177.660 um, 44,217 um2, the L core at 46% utilization). The
one later RTL change, the tracker's window prefetch of commit 41be421,
names its reason (the throughput goal) and has its record in run 11. The
outline is kept, and the new netlist starts at 46.7% of the same L core.
Release 1.1 changes the RTL and bench only through the patches in
[eco/](eco/), which make applies to a copy in build/eco/src. The files in
rtl/ and tb/ stay release 1.0's. Release 1.3 adds eco/bank_gate.patch,
which make applies after release 1.1's patches to its copy in build/lp/src.

## Use

The build needs the installed `signoff` command, which is the project's
sign-off, and the tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), with the ASAP7 kit of the flow
installation. The test command, which continuous integration runs
(`.ci/run`), is

    make ci

It runs the sign-off checks of the RTL and bench (lock, design, bench,
coverage, mutants), the bench of release 1.1 on the patched copy (lock,
design, bench of the ECO's configuration), the flow through placement, the
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF and the floorplan check, then for speed grade 1067 its bench at
0.9375 ns, its flow through placement, the equivalence of its placed netlist
with its RTL, its early sign-off and its floorplan check with the 48%
ceiling, then for release 1.3 the bank gate testbench and its late-enable
copy, the proof of its RTL against release 1.1's with the bank wrappers
boxed, its flow through placement, the equivalence of its placed netlist
with its RTL, its early sign-off and its floorplan check, and ends with a
line `N passed, N failed`. Other targets:

| target | result |
|---|---|
| `make synth`, `make place` | synthesized netlist, placed database |
| `make layout` | clock tree, routing, fill, final DEF and GDS, and the views |
| `make views` | hand-off views in build/views (release 1.0), build/views/eco (release 1.1), build/views/1067 (grade 1067) and build/views/lp (release 1.3): GDS, LEF, Liberty SS and FF, netlist, SPEF SS and FF, SDC of each mode |
| `make eco` | release 1.1: the patched copy of RTL and bench (eco/), its reference synthesis, the derived netlist edit, the ECO on the routed release 1.0 database (flow/eco.tcl), GDS and views |
| `make signoff` | from a clean checkout, the layouts and views of releases 1.0, 1.1, 1.2 (grade 1067) and 1.3, the sign-off of release 1.0 (signoff/rroi.toml), its own checks, the sign-off of release 1.1 (signoff/rroi_eco.toml) and its own checks, the sign-off of the grade (signoff/rroi_1067.toml) and its own checks, the sign-off of release 1.3 (signoff/rroi_lp.toml) and its own checks; `make signoff SIGNOFF_FLAGS=--release` applies the release bars |
| `make g1067` | grade 1067: its copy of release 1.1's sources (build/1067/src, `clk` at 0.9375 ns), synthesis, layout, reports, GDS and views; `make g1067-place` stops at placement and prints the slack by class |
| `make g1067-own-checks` | the own checks on the grade's build, its RTL against release 1.1's, its LEF pins against release 1.1's, and its floorplan check with the 48% ceiling; `make g1067-own-checks-bad` runs each on a broken input |
| `make g1067-classes`, `make g1067-congestion` | routed slack by class beside release 1.1's; the crossbar's global-route usage beside release 1.0's |
| `make g1067-equivalence`, `make g1067-early` | the grade's placed netlist against its RTL; its early sign-off on the placed DEF |
| `make lp` | release 1.3: its copy of release 1.1's sources with eco/bank_gate.patch (build/lp/src), synthesis, layout with the gated bank branches, the power gate before routing, reports, GDS and views; `make lp-place` stops at placement and prints the slack by class |
| `make lp-own-checks` | the own checks on release 1.3's build, its LEF pins against release 1.1's, its floorplan check, the bank-branch layout check, the bank gate testbench, the RTL proof against release 1.1 and the power gate; `make lp-own-checks-bad` runs each on a broken input |
| `make lp-power-estimate`, `make eco-power-estimate` | the workload power from a gate-level run of the workload, on release 1.3's tree stage and on release 1.1's routed layout |
| `make lp-branch-timing`, `make lp-picture` | each SRAM pin's routed arrival and slew against its registers at SS and FF; the layout picture with the gates and branches marked |
| `make lp-equivalence`, `make lp-early` | release 1.3's placed netlist against its RTL; its early sign-off on the placed DEF |
| `make model-latency` | the cycle model's workload at 100, 107 and 114 cycles of memory latency (model/latency_1067.txt) |
| `make own-checks` | scan shift through every chain, four-state reset, Vt share, clock tree, outline and bench figures, view read-back |
| `make own-checks-bad` | each own check run once on a broken input, which it must refuse |
| `make eco-own-checks` | the own checks on the release 1.1 build, the LEF pins against release 1.0's, and the two-step equivalence of the ECO |
| `make eco-own-checks-bad` | the same on broken inputs, and the three new bench cases of release 1.1 on the release 1.0 RTL, each of which must fail (`make eco-bench-release10`) |
| `make eco-equivalence` | the patched RTL against its synthesized netlist, and that netlist against the routed ECO netlist |
| `make eco-picture` | the two ECO pictures in doc/images |
| `make model` | reference model checks and the Murphi slot-protocol models (needs `rumur`) |

The sign-off of release 1.0 is configured in
[signoff/rroi.toml](signoff/rroi.toml) and that of release 1.1 in
[signoff/rroi_eco.toml](signoff/rroi_eco.toml), with its frozen table and
ECO goals. Both include the specification's limits in
signoff/rroi.limits.toml. The grade's sign-off,
[signoff/rroi_1067.toml](signoff/rroi_1067.toml), includes the grade's
limits in signoff/rroi_1067.limits.toml, and release 1.3's,
[signoff/rroi_lp.toml](signoff/rroi_lp.toml), includes its limits in
signoff/rroi_lp.limits.toml. Any open item goes in
signoff/pending.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification and plan, with workload, floorplan, clocking, power and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, descriptor, stream, AXI4, ring registers, ordering where requests meet |
| [doc/integration.rst](doc/integration.rst) | integration notes: pins, budgets, clocks, resets, scan, power feed, views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [eco/](eco/) | the RTL and bench changes of release 1.1, as patches on release 1.0, and the bank gate of release 1.3 (eco/bank_gate.patch), applied after them |
| [model/latency_1067.txt](model/latency_1067.txt) | the cycle model's workload at three memory latencies, for grade 1067 (generated) |
| [runs/](runs/) | table of runs and a record of each run that decided something |
