# kinnow-rroi

kinnow-rroi is the rotated ROI align engine of a detection NPU, built as one
flat ASAP7 hard macro (`rroi`) that closes at 937.5 MHz. It takes ROI
descriptors from the NMS block, fetches feature-map tiles over a 256-bit AXI4
read master into eight 256x64 SRAM banks, samples each ROI on a 7x7 bin grid
with 2x2 bilinear samples per bin, two samples a cycle, and sends pooled INT8
bins on a 64-bit AXI4-Stream. Map size, base address and group count are set
over a daisy-chained register ring. The block is L-shaped, with its upper-right
quarter left to the NMS block.

<img src="doc/images/rroi_layout.png" alt="Routed rroi block" width="360">

Releases 1.0 to 1.4 are signed off, in one outline and one set of pins.
Release 1.1 drops a read beat whose ID has no burst outstanding, release 1.2
is speed grade 1067 at 1066.7 MHz, release 1.3 gates the clock of each SRAM
bank to save power, and release 1.4 is release 1.3 built anew with 62 spare
groups and its constant read bits on tie cells, for fixes in the metal
layers alone. The [release notes](doc/release_notes.rst) give each
release's commit, the runs that signed it off and rebuilt it, and its
pictures.

## Targets and results

The table gives each target of the requirements and the figures measured for
it in each release (records in [runs/](runs/)). Each column names the run and
commit of the sign-off that measured its figures, then those of the release
run that rebuilt the release from a clean checkout and reproduced every
figure. The grade 1067 figures come from its sign-off on the layout of run 17,
against the grade's own limits (clock 0.9375 ns, crossings 0.9375 ns, SRAMs at
3.42 mW). The release 1.3 figures come from its sign-off on the layout built
from commit 7868649, against its own limits (power at most 58.0 mW, workload
exactly 31,370 cycles). The release 1.4 figures come from its sign-off,
run 23 (commit 843c07c), against release 1.3's limits, and the release run
24 (commit e595481) reproduced them.

| target | limit | release 1.0 (run 13, 123fc41; run 14, 95fbee4) | release 1.1 (run 15, 35ac23e; run 16, 2b5dfe7) | release 1.2, grade 1067 (run 18, 325de17; run 19, 86784f3) | release 1.3 (run 20, 7868649; run 22, 02303b7) | release 1.4 (run 23, 843c07c; run 24, e595481) |
|---|---|---|---|---|---|---|
| core clock `clk`, setup at SS with 5% OCV | 937.5 MHz, 28 ps uncertainty | +32.1 ps worst slack, func and shift | +28.4 ps, on the new path from `axi_rid[1]` | 1066.7 MHz (0.9375 ns): +44.1 ps worst slack, func and shift; every class positive | +53.2 ps worst slack, func and shift | +74.2 ps worst slack, func and shift |
| hold at SS and FF | 8 ps uncertainty | +8.6 ps worst (FF), +24.2 ps at SS | +8.6 ps (FF), +23.4 ps at SS | +6.8 ps (FF), +22.7 ps at SS | +0.9 ps (FF, `scan_in[4]` to a scan input), +7.2 ps at SS | +7.9 ps (FF), +24.3 ps at SS; every class +7.8 ps or more at FF after the hold ECO |
| ring clock `ring_clk` | 100 MHz, asynchronous | met; 63 crossings of listed schemes, each bounded to 1 ns | met; the same 63 crossings | met; the same 63 crossings, each bounded to 0.9375 ns | met; the same 63 crossings, each bounded to 1 ns | met; the same 63 crossings, each bounded to 1 ns |
| scan shift mode | both clocks 100 MHz | +573 ps setup; 32 chains shifted by the own scan simulation | +573 ps; 32 chains shifted | +551 ps; 32 chains shifted | +630 ps; 32 chains shifted | +625 ps; 32 chains shifted, spares included (chain 0: 169, chains 1 to 30: 462, chain 31: 439) |
| port budgets (ROI 380, AXI4 470, stream 420, ring 4000 ps) | from the mean clock arrival | met; port registers within 7.0 ps of the mean | met; within 7.0 ps | met, same budgets in ns; port registers within 5.3 ps of the mean | met; port registers within 7.3 ps of the mean | met; port registers within 12.6 ps of the mean |
| SLVT share | at most 35% of cells | met (own Vt check) | met (own Vt check) | 5.2% (own Vt check) | 3.2% (own Vt check) | 4.1% (own Vt check) |
| outline | L, 1.4:1, upper-right quarter notched, 46% start | 248.886 x 177.660 um (44,217 um2, goal at most 44,220), frozen at the RTL freeze; 46.6% start on the new netlist | unchanged (frozen check) | unchanged (frozen against release 1.1); 46.8% start, at most 48% (floorplan check) | unchanged (frozen against release 1.1); 46.5% start, at most 48% (floorplan check) | unchanged (frozen against release 1.1); 47.0% start with the spares, 46.6% without, at most 48% (floorplan check) |
| edges and layers | interfaces on their edges; signals to M7, power M8/M9 | met (floorplan check, sign-off routing) | ports, pins and pin order unchanged (frozen check); LEF pins equal release 1.0's | ports, pins and pin order unchanged (frozen check); LEF pins equal release 1.1's | ports, pins and pin order unchanged (frozen check); LEF pins equal release 1.1's | ports, pins and pin order unchanged (frozen check); LEF pins equal release 1.1's |
| static IR drop | at most 3% per rail, SRAMs at 3 mW, from the Pad-strap landings | 1.60% VDD, 1.59% VSS | 1.60% VDD, 1.59% VSS | 1.41% VDD, 1.35% VSS, SRAMs at 3.42 mW | 1.44% VDD, 1.10% VSS | 1.18% VDD, 1.01% VSS |
| latency, grant to bin | at most 14 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles |
| throughput, sustained workload | at least 1.6 samples/cycle | 1.637 (31,370 cycles) in runs 11 (7c843cb) and 13 | 1.637 (31,370 cycles) | 1.637 (31,370 cycles), 1.746 samples per ns; model 1.628 at 114 cycles of memory latency | 1.637 (exactly 31,370 cycles, goal 31,370) | 1.637 (exactly 31,370 cycles, goal 31,370) |
| throughput, stress workload (`test=reach`) | no target | 0.501 (37,539 cycles) in runs 11 (7c843cb) and 13 | 0.501 | 0.501 | 0.501 | 0.501 |
| size | about 52,000 placed cells, eight 256x64 SRAMs | 52,005 synthesized, 61,220 placed with tree, hold and repair buffers | 61,250 placed | 52,278 synthesized, 61,797 placed | 51,434 synthesized, 59,963 placed | 51,691 synthesized (13 tie cells), 60,605 placed and 1,054 spare cells (62 groups) |
| hold cells | broken down by class | 3,454 (5.6% of cells) in runs 12 (f8c1ef9) and 13, from 11,282 in run 08 | none added by the ECO | 3,460, by class in run 17 | 2,750 (737 on SRAM inputs, 770 in release 1.1) | 3,030 (907 on SRAM inputs) and one ECO delay cell |
| ECO bounds | goals from the trial run | - | 37 cells added, 7 removed, 0 moved, 102 nets re-routed (at most 37, 7, 0, 102) | - | - | - |
| frozen layout | ports, pins, pin order, outline, clock tree, placement | - | 0 changes beyond the 7 removed gates | ports, pins, pin order, outline: 0 changes | ports, pins, pin order, outline: 0 changes | ports, pins, pin order, outline: 0 changes |
| DRC, LVS, routing | no marker beyond a stock block's | 0 judged DRC markers, LVS clean, 0 router markers | 0, LVS clean, 0 | 0, LVS clean, 0 | 0, LVS clean, 0 | 0, LVS clean, 0 |
| RTL checks | coverage 90%, mutants 85% | 99.7% lines, 99.4% branches; mutants 96.7% (control 100%) | 99.7%, 99.4%; mutants 96.7% (control 100%) | 99.7%, 99.4%; mutants 96.7% (control 100%) | 99.7%, 99.4%; mutants 96.7% (control 100%) | 99.7%, 99.4%; mutants 96.7% (control 100%) |
| power at the workload | reported | 63.5 mW (45.4 mW in the SRAMs with 3 mW each added, typical corner) | 63.5 mW | 72.17 mW (51.50 mW in the SRAMs with 3.42 mW each added, typical corner) | 57.09 mW, goal at most 58.0 mW (39.49 mW in the SRAMs with 3 mW each added, typical corner) | 57.14 mW, goal at most 58.0 mW, of which spare cells 0.14 mW (39.44 mW in the SRAMs with 3 mW each added, typical corner) |

Open: no target. Every target above is met in each release, and
signoff/pending is empty. The Status section lists what stays open without
failing a check.

## Status

Every sign-off passed each check that applies to it. Release 1.0 passed its
closure sign-off (run 13, commit 123fc41) and its release sign-off (run 14,
commit 95fbee4). Release 1.1 passed the ECO's sign-off (run 15, commit
35ac23e) and its release sign-off (run 16, commit 2b5dfe7). Speed grade 1067
passed its sign-off (run 18, commit 325de17) and its release sign-off (run
19, commit 86784f3). Release 1.3 passed its sign-off (run 20, commit 7868649),
and the release sign-off of all four passed (run 22, commit 02303b7). Each
release sign-off ran from a clean checkout with `--release`. The own checks
passed on all four builds and refused their broken inputs. Release 1.4
passed its sign-off (run 23, commit 843c07c), and the release sign-off of
all five passed (run 24, commit e595481), with the own checks passing on
all five builds and refusing their broken inputs. signoff/pending is
empty, so no target is open. The items below stay listed without failing a
check.

- One drawn mutant survives in releases 1.0 and 1.1: a clock gate's test pin
  stuck high. The register behind it then loads in cycles where its content
  is never selected, so only power changes, and the sign-off's bench may not
  look inside the design.
- The sign-off takes at most 12 bench runs, so the ring-reset and both-reset
  tests share one run, and the cases of release 1.1 join existing runs.
- The kit's technology LEF has no OVERLAP layer, so the LEF view states the
  L by obstructions. A placer reserves the bounding rectangle, and the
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
  (patched RTL against its synthesized netlist, then that netlist against
  the routed ECO netlist), each EQUIVALENT (`make eco-equivalence`).
- The sign-off's frozen check leaves filler and decap cells out, and fails
  on a listed name that matches no change. The 56 fill cells that the ECO
  removed are therefore not in the frozen table, and run 15 records them.
- Grade 1067: the own four-state reset simulation runs the locked bench
  (tests/xprop/), whose core period is fixed at 1.0667 ns, so on the grade
  it checks the reset at release 1.0's clock ratio. The reset runs of the
  sign-off's bench (`test=reset_core`, `test=reset_ring,reset_both`) run at
  the grade's 0.9375 ns.
- The block's current at the workload is known at TT only, where the
  sign-off computes power (103.1 mA a rail for the grade, 90.6 mA for
  release 1.1). Currents at SS and FF were not computed.
- Grade 1067: the rebuilt `ring_clk` tree arrives about 45 ps earlier at SS
  than release 1.1's (Integration Notes, section 11.2). `clk` is within
  1 ps of release 1.1's mean.
- In every release, the sign-off's rtl check proves all but about 1,000 of
  the 43,844 compare points of the synthesized netlist against the RTL, and
  checks those in 20,000 random cycles. The own equivalence proof of the
  placed netlist against the RTL (`make equivalence`, `make
  g1067-equivalence`) is complete.
- Release 1.3: the worst hold slack is +0.9 ps at FF, on the path from
  `scan_in[4]` to the scan input of a fetch buffer flip-flop whose clock
  arrives late behind its clock gate. The tree stage repaired hold with a
  5 ps margin and routing took 4 ps of it. It is positive in both modes.
- Release 1.3: the power goal has 0.9 mW of margin, little more than one
  bank's saving of about 0.74 mW, so a bank gate held open would fail it. A
  mutant that holds a gate's enable or test enable high changes only power
  and cannot be seen at the ports. The bank gate testbench (tests/bank_gate/)
  sees it at the SRAM pin, and the sign-off's power goal on a layout.
- Release 1.3: the bank wrapper `rroi_bank` gains a `scan_en` input for the
  gate's test enable (the block's ports do not change). For the RTL proof
  against release 1.1, release 1.1's copy gains that pin on the boxed
  wrapper (tests/cases/bank_box_pin.patch). Both RTLs are compared with a
  synthesized netlist of release 1.3's RTL, since the equivalence checker
  takes a gate netlist as the candidate only (tools/README.rst, section 8).
- Release 1.3: run 20's layout went through routing before the workload
  power estimate existed. The estimate on the same tree database (57.28 mW)
  came afterwards, and the flow now waits for it before routing. The repair
  step's power recovery, tried on the tree stage (run 21), saved 0.03 mW and
  broke hold at FF, so it is not applied.
- Release 1.4: the equivalence checker's own setting for spare registers
  is refused for this design, since it needs every register of the
  candidate to have a reset and 14,342 of 14,657 have none
  (tools/README.rst, section 9). The placed netlist is proved with the spare
  flip-flops in it and the registers not paired one to one, and the 124
  spare flip-flops are listed beside the report (Specification, section
  16.7).
- Release 1.4: the plan's 42 groups leave the strips of rows between and
  above the SRAMs up to 64 um from a spare, so 18 groups are added for an
  18 um reach: 62 groups, 1,054 cells and 129 um2 against the plan's 85 um2.
  The spares cost 0.27 mW at the tree-stage estimate, not the plan's
  0.1 mW, and the estimate (57.41 mW) is 0.09 mW under the 57.5 mW that
  routing waits for, after the ungated leaf buffers were sized to their
  loads (Specification, section 16.5).
- Release 1.4: the spare flip-flops are clocked from the nearest ungated
  register leaf after the tree is built, not balanced by the tree builder.
  The farthest hangs 72 um from its leaf's nearest register and has the
  tree's worst clock-pin slew, 35.2 ps at TT (limit 60 ps). The spare
  flip-flops cannot be marked do-not-touch, since the stitch, the tree and
  hold repair must connect their pins; the own spare check finds them
  unchanged.
- Release 1.4: the spare check bounds each kind's reach at 20 um on cell
  centres, 1.3 um above the worst (18.7 um), so the loss of a group in a
  crowded area is seen by the group count (62) rather than by the reach.

The SRAM model has a typical view only, so every figure that rests on its
timing or power is an estimate. Flat timing across a hierarchy does not
apply, since the block is one flat level.

The RTL was frozen at commit 3521602, with the outline that it set
(248.886 x 177.660 um, 44,217 um2, the L core at 46% utilization). The one
later RTL change, the tracker's window prefetch of commit 41be421, names its
reason (the throughput goal) and has its record in run 11. The outline is
kept, and the new netlist starts at 46.7% of the same L core. Release 1.1
changes the RTL and bench only through the patches in [eco/](eco/), which
make applies to a copy in build/eco/src, so the files in rtl/ and tb/ stay
release 1.0's. Release 1.3 adds eco/bank_gate.patch, which make applies
after release 1.1's patches to its copy in build/lp/src, and release 1.4
adds eco/tie_bits.patch after those, in build/spare/src.

## Use

The build needs the installed `signoff` command, which is the project's
sign-off, the ASAP7 kit of the flow installation, and the tools in
[tools/](tools/), whose [README.rst](tools/README.rst) lists their versions
and the step that each runs. The test command, which continuous integration
runs (`.ci/run`), is

    make ci

For release 1.0 it runs the sign-off checks of the RTL and bench (lock,
design, bench, coverage, mutants), the flow through placement, the
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF and the floorplan check. For release 1.1 it runs the bench on the
patched copy (lock, design, bench of the ECO's configuration). For speed
grade 1067 it runs the bench at 0.9375 ns, the flow through placement, the
equivalence of the placed netlist with the grade's RTL, the early sign-off
and the floorplan check with the 48% ceiling. For release 1.3 it runs the
bank gate testbench and its late-enable copy, the proof of its RTL against
release 1.1's with the bank wrappers boxed, the flow through placement, the
equivalence of its placed netlist with its RTL, its early sign-off and its
floorplan check. For release 1.4 it runs the proof of its RTL against
release 1.3's, the flow through spare insertion and placement, the
equivalence of its placed netlist with its RTL, its early sign-off, its
floorplan check, and the tie-bit and spare checks with their broken inputs
on the placed layout. It ends with a line `N passed, N failed`. The other
targets are listed below.

| target | result |
|---|---|
| `make synth`, `make place` | synthesized netlist, placed database |
| `make layout` | clock tree, routing, fill, final DEF and GDS, and the views |
| `make views` | hand-off views in build/views (release 1.0), build/views/eco (release 1.1), build/views/1067 (grade 1067), build/views/lp (release 1.3) and build/views/spare (release 1.4): GDS, LEF, Liberty SS and FF, netlist, SPEF SS and FF, SDC of each mode |
| `make eco` | release 1.1: the patched copy of RTL and bench (eco/), its reference synthesis, the derived netlist edit, the ECO on the routed release 1.0 database (flow/eco.tcl), GDS and views |
| `make signoff` | from a clean checkout, the layouts and views of releases 1.0, 1.1, 1.2 (grade 1067), 1.3 and 1.4, the sign-off of release 1.0 (signoff/rroi.toml), its own checks, the sign-off of release 1.1 (signoff/rroi_eco.toml) and its own checks, the sign-off of the grade (signoff/rroi_1067.toml) and its own checks, the sign-off of release 1.3 (signoff/rroi_lp.toml) and its own checks, the sign-off of release 1.4 (signoff/rroi_spare.toml) and its own checks; `make signoff SIGNOFF_FLAGS=--release` applies the release bars |
| `make g1067` | grade 1067: its copy of release 1.1's sources (build/1067/src, `clk` at 0.9375 ns), synthesis, layout, reports, GDS and views; `make g1067-place` stops at placement and prints the slack by class |
| `make g1067-own-checks` | the own checks on the grade's build, its RTL against release 1.1's, its LEF pins against release 1.1's, and its floorplan check with the 48% ceiling; `make g1067-own-checks-bad` runs each on a broken input |
| `make g1067-classes`, `make g1067-congestion` | routed slack by class beside release 1.1's; the crossbar's global-route usage beside release 1.0's |
| `make g1067-equivalence`, `make g1067-early` | the grade's placed netlist against its RTL; its early sign-off on the placed DEF |
| `make lp` | release 1.3: its copy of release 1.1's sources with eco/bank_gate.patch (build/lp/src), synthesis, layout with the gated bank branches, the power gate before routing, reports, GDS and views; `make lp-place` stops at placement and prints the slack by class |
| `make lp-own-checks` | the own checks on release 1.3's build, its LEF pins against release 1.1's, its floorplan check, the bank-branch layout check, the bank gate testbench, the RTL proof against release 1.1 and the power gate; `make lp-own-checks-bad` runs each on a broken input |
| `make lp-power-estimate`, `make eco-power-estimate` | the workload power from a gate-level run of the workload, on release 1.3's tree stage and on release 1.1's routed layout |
| `make lp-branch-timing`, `make lp-picture` | each SRAM pin's routed arrival and slew against its registers at SS and FF; the layout picture with the gates and branches marked |
| `make lp-equivalence`, `make lp-early` | release 1.3's placed netlist against its RTL; its early sign-off on the placed DEF |
| `make spare` | release 1.4: its copy of release 1.3's sources with eco/tie_bits.patch (build/spare/src), synthesis, the spare groups, release 1.3's tree stage with the spares' clocks and leaf sizes finished after it, the power gate, routing, the hold ECO, reports, GDS and views; `make spare-place` stops at placement |
| `make spare-own-checks` | the own checks on release 1.4's build, its LEF pins against release 1.1's, its floorplan check, the bank-branch check, the RTL proof against release 1.3, the power gate, the tie-bit check and the spare check; `make spare-own-checks-bad` runs each on a broken input |
| `make spare-classes`, `make spare-picture` | routed slack by class beside release 1.3's; the layout picture with the spare groups marked |
| `make spare-equivalence`, `make spare-early` | release 1.4's placed netlist, spares included, against its RTL; its early sign-off on the placed DEF |
| `make model-latency` | the cycle model's workload at 100, 107 and 114 cycles of memory latency (model/latency_1067.txt) |
| `make own-checks` | scan shift through every chain, four-state reset, Vt share, clock tree, outline and bench figures, view read-back |
| `make own-checks-bad` | each own check run once on a broken input, which it must refuse |
| `make eco-own-checks` | the own checks on the release 1.1 build, the LEF pins against release 1.0's, and the two-step equivalence of the ECO |
| `make eco-own-checks-bad` | the same on broken inputs, and the three new bench cases of release 1.1 on the release 1.0 RTL, each of which must fail (`make eco-bench-release10`) |
| `make eco-equivalence` | the patched RTL against its synthesized netlist, and that netlist against the routed ECO netlist |
| `make eco-picture` | the two ECO pictures in doc/images |
| `make model` | reference model checks and the Murphi slot-protocol models (needs `rumur`) |

Each release has its own sign-off configuration, which includes its limits.

| release | sign-off | limits |
|---|---|---|
| 1.0 | [signoff/rroi.toml](signoff/rroi.toml) | the specification's, signoff/rroi.limits.toml |
| 1.1 | [signoff/rroi_eco.toml](signoff/rroi_eco.toml), with its frozen table and ECO goals | the specification's, signoff/rroi.limits.toml |
| 1.2, grade 1067 | [signoff/rroi_1067.toml](signoff/rroi_1067.toml) | the grade's, signoff/rroi_1067.limits.toml |
| 1.3 | [signoff/rroi_lp.toml](signoff/rroi_lp.toml) | its own, signoff/rroi_lp.limits.toml |
| 1.4 | [signoff/rroi_spare.toml](signoff/rroi_spare.toml) | release 1.3's, signoff/rroi_lp.limits.toml |

Any open item goes in signoff/pending.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification and plan, with workload, floorplan, clocking, power and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, descriptor, stream, AXI4, ring registers, ordering where requests meet |
| [doc/integration.rst](doc/integration.rst) | integration notes: pins, budgets, clocks, resets, scan, power feed, views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/release_notes.rst](doc/release_notes.rst) | release notes: each release, its commit, the runs that signed it off and rebuilt it, its pictures and its figures beside release 1.1 |
| [eco/](eco/) | the RTL and bench changes of release 1.1, as patches on release 1.0, the bank gate of release 1.3 (eco/bank_gate.patch) and the tie bits of release 1.4 (eco/tie_bits.patch), applied after them |
| [model/latency_1067.txt](model/latency_1067.txt) | the cycle model's workload at three memory latencies, for grade 1067 (generated) |
| [runs/](runs/) | table of runs and a record of each run that decided something |
