# kinnow-rroi

kinnow-rroi is the rotated ROI align engine of a detection NPU, built as one
flat ASAP7 hard macro (`rroi`) that closes at 937.5 MHz. It takes ROI
descriptors from the NMS block, fetches feature-map tiles over a 256-bit AXI4
read master into eight 256x64 SRAM banks, samples each ROI on a 7x7 bin grid
with 2x2 bilinear samples per bin, two samples a cycle, and sends pooled INT8
bins on a 64-bit AXI4-Stream. Map size, base address and group count are set
over a daisy-chained register ring. The block is L-shaped, with its upper-right
quarter left to the NMS block.

<img src="doc/images/rroi_port_layout.png" alt="Routed rroi block, release 1.6" width="360">

Two releases are offered, in one outline and one set of pins. Release 1.6
is the block at 937.5 MHz, with the clock of each SRAM bank gated, spare
cells for fixes in the metal layers, STATUS bit 3 for a dropped read beat,
and the four port flops cleared one `clk` edge before the units behind
them. Release 1.7 is speed grade 1067 at 1066.7 MHz, with the same port
flops, laid out anew. Releases 1.0 to 1.5 are withdrawn and not for
integration. The [release notes](doc/release_notes.rst) say why, and give
each release's commit, the runs that signed it off and rebuilt it, and its
pictures.

## Targets and results

The table gives each target of the requirements and the figures measured for
it in each offered release (records in [runs/](runs/)). A column's header
names the sign-off run and commit that measured its figures, then the
release run and commit that rebuilt the release from a clean checkout and
reproduced them. Release 1.6 is judged against release 1.3's limits (power
at most 58.0 mW, workload exactly 31,370 cycles), and release 1.7 against
the grade's (clock and crossings 0.9375 ns, SRAMs at 3.42 mW).

| target | limit | release 1.6 (run 28, 8c1229c; run 31, 0c15b7f) | release 1.7, grade 1067 (run 30, 6bf2567; run 31, 0c15b7f) |
|---|---|---|---|
| core clock `clk`, setup at SS with 5% OCV | 937.5 MHz, 28 ps uncertainty | +74.2 ps worst slack, func and shift; the paths that the fix changed +289.1 ps or more | 1066.7 MHz (0.9375 ns): +51.4 ps worst slack, func and shift; every class positive |
| hold at SS and FF | 8 ps uncertainty | +8.1 ps (FF), +24.2 ps at SS; the changed paths +28.4 ps or more at FF | +8.3 ps (FF), +22.9 ps at SS |
| ring clock `ring_clk` | 100 MHz, asynchronous | met; 64 crossings of listed schemes, each bounded to 1 ns | met; 63 crossings, each bounded to 0.9375 ns |
| scan shift mode | both clocks 100 MHz | +624 ps setup; 32 chains shifted by the own scan simulation on the fix's netlist, spares included | +553 ps; 32 chains shifted |
| port budgets (ROI 380, AXI4 470, stream 420, ring 4000 ps) | from the mean clock arrival | met; port registers within 12.6 ps of the mean | met, same budgets in ns; port registers within 7.0 ps of the mean |
| SLVT share | at most 35% of cells | 4.1% (own Vt check) | 4.7% (own Vt check) |
| outline | L, 1.4:1, upper-right quarter notched, 46% start | 248.886 x 177.660 um (44,217 um2), frozen against release 1.5; 47.0% start with the spares, at most 48% (floorplan check) | unchanged (frozen against release 1.1); 46.7% start, at most 48% (floorplan check) |
| edges and layers | interfaces on their edges; signals to M7, power M8/M9 | ports, pins and pin order frozen; LEF pins equal release 1.1's | ports, pins and pin order frozen; LEF pins equal release 1.1's |
| static IR drop | at most 3% per rail, SRAMs at 3 mW, from the Pad-strap landings | 1.18% VDD, 1.01% VSS | 1.53% VDD, 1.87% VSS, SRAMs at 3.42 mW |
| no transfer while the logic behind the port is in reset | ports low from the edge at which their units enter reset | met; the four ports are low at the fourth edge and every later one (bench, test=reset_core) | met; the same, at 0.9375 ns |
| latency, grant to bin | at most 14 cycles | 9 cycles | 9 cycles |
| throughput, sustained workload | at least 1.6 samples/cycle | 1.637 (exactly 31,370 cycles, goal 31,370) | 1.637 (31,370 cycles), 1.746 samples per ns |
| throughput, stress workload (`test=reach`) | no target | 0.501 | 0.501 |
| size | about 52,000 placed cells, eight 256x64 SRAMs | 51,691 synthesized (13 tie cells), 60,605 placed and 1,054 spare cells in 62 groups, 20 of them in use by the fixes of releases 1.5 and 1.6 | 51,974 synthesized, 61,161 in the routed netlist |
| hold cells | broken down by class | 3,030 (907 on SRAM inputs) and one ECO delay cell | 3,442 (816 on SRAM inputs) |
| ECO bounds | goals from the trial run | 0 cells added, removed, resized or moved; 24 nets routed again (goal at most 24); M1 to M7 and V1 to V6 changed | - (a new layout) |
| frozen layout | ports, pins, pin order, outline, clock tree, placement | against release 1.5: ports, pins, pin order, outline, placement, clock tree, base layers and power layers, 0 changes | against release 1.1: ports, pins, pin order, outline, 0 changes |
| DRC, LVS, routing | no marker beyond a stock block's | 0 judged DRC markers, LVS clean, 0 router markers | 0, LVS clean, 0 |
| RTL checks | coverage 90%, mutants 85% | 99.7% lines, 99.4% branches; mutants 96.7% (control 100%) | 99.7%, 99.4%; mutants 96.7% (control 100%) |
| power at the workload | reported | 57.14 mW, goal at most 58.0 mW (39.44 mW in the SRAMs with 3 mW each added, typical corner) | 72.16 mW (51.55 mW in the SRAMs with 3.42 mW each added, typical corner) |

Every target above is met by both offered releases, and signoff/pending is
empty. Both were rebuilt from one clean checkout of 0c15b7f and signed off
at the release bars ([run 31](runs/31_release_run.rst)), which makes that
commit the release commit of each. The same build signed off releases
1.0 to 1.5 again at the release bars, each with every recorded figure held
([run 32](runs/32_withdrawn_signoff.rst)).

## Status

Release 1.6 passed its whole sign-off and its own checks on the
development build ([run 28](runs/28_release16.rst)), and release 1.7 on
its own ([run 30](runs/30_release17.rst)). Run 31 rebuilt every layout that
the two need from one clean checkout of 0c15b7f, each final DEF byte for
byte as in the development builds, and signed off both releases at the
release bars in 1 hour 46 minutes, with every recorded figure held and the
own checks passed. The bad inputs were refused on the same build. The
items below stay listed without failing a check. The Release Notes give the
detail of each in the "Listed items" section of the release that it first
concerns.

| release | item | explained in |
|---|---|---|
| both | A drawn mutant that holds a clock gate's test pin high survives, since it changes only power. | Design Review, section 2, W3 |
| both | The sign-off takes at most 12 bench runs, so some tests and the cases of release 1.1 share runs. | Specification, section 13 |
| both | The LEF view states the L by obstructions, because the kit has no OVERLAP layer. | Integration Notes, section 2.1 |
| both | The sign-off's rtl check leaves about 1,000 compare points to random cycles. The own proof of the placed netlist is complete. | [run 18](runs/18_grade1067_signoff.rst), [run 30](runs/30_release17.rst) |
| both | The block's current at the workload is known at TT only. | Integration Notes, section 10 |
| both | A stale beat on an ID that is outstanding again is still taken, so the NPU resets or drains the NoC port. | Integration Notes, section 5 |
| both | The edges of a core reset are counted at the synchronizer's first stage, so at the pins the ports can fall one edge earlier, which no check judges. | Interface Specification, section 7 |
| 1.6 | A bank gate held open changes only power and would fail the power goal, which has 0.86 mW of margin. | Specification, sections 15.6 and 15.7 |
| 1.6 | `rroi_bank` has a `scan_en` pin, which release 1.1's copy also gains for the RTL proof of release 1.3. | Specification, section 15.7 |
| 1.6 | The checker's setting for spare registers is refused, so the spares stay in the proof of release 1.4's placed netlist. | Specification, section 16.7 |
| 1.6 | 62 spare groups, not the plan's 42, cost 0.27 mW, not 0.1 mW. | Specification, sections 16.3 and 16.5 |
| 1.6 | The spare flip-flops are clocked after the tree is built and are not marked do-not-touch. | Specification, section 16.4 |
| 1.6 | The spare check bounds the reach at 20 um, so a lost group is seen by the group count. | Specification, section 16.7 |
| 1.6 | STATUS bits 2 and 3 pass separate synchronizers and can disagree for one ring cycle, so software reads STATUS twice. | Interface Specification, section 6.1 |
| 1.6 | The fix's routed netlist is proved against the RTL in two steps, with the used spares named as their RTL registers, because one proof of release 1.5's stayed undecided. | [run 25](runs/25_release15.rst) |
| 1.6 | The bench cannot see the cycle in which a commit applies, so the same-cycle drop rests on a sweep of 40 offsets, and drops are injected only while the read port is quiet. | [run 25](runs/25_release15.rst) |
| 1.6 | A second draw of mutants (seed 2) leaves 10 survivors, all in logic older than release 1.5; the sign-off's own draw passes. | [run 25](runs/25_release15.rst) |
| 1.6 | The router took one long net of the fix onto M7, so the fix changes every routing layer, M1 to M7, and keeps only the power layers. | Specification, section 18.5 |
| 1.6 | Release 1.3's layout target, which the build of release 1.6 runs, does not build release 1.3's bank-branch timing reports; `make lp-branch-timing` builds them. | Release Notes, section 4.2 |
| 1.7 | STATUS bit 2 does not tell an error response, an `axi_rlast` mismatch and a dropped beat apart, since bit 3 reads 0. | Integration Notes, section 14.1 |
| 1.7 | The own four-state reset simulation runs at the locked bench's 1.0667 ns period. | Design Review, section 6, G3 |
| 1.7 | The bench's directed reset case falls at one phase only; other phases are judged by random resets that do not hold every port open. | Release Notes, section 8.2 |

The SRAM model has a typical view only, so every figure that rests on its
timing or power is an estimate. Flat timing across a hierarchy does not
apply, since the block is one flat level.

The RTL in rtl/ and the bench in tb/ are release 1.0's, frozen at commit
3521602 but for the tracker's window prefetch (commit 41be421, run 11). Later
releases change them only through the patches in [eco/](eco/), which make
applies to copies under build/ (Release Notes, section 1).

## Use

The build needs the installed `signoff` command, which is the project's
sign-off, the ASAP7 kit of the flow installation, and the tools in
[tools/](tools/), whose [README.rst](tools/README.rst) lists their versions
and the step that each runs. The test command, which continuous integration
runs (`.ci/run`), is

    make ci

It runs the checks below and ends with a line `N passed, N failed`. The
withdrawn releases keep the checks of what the offered releases are built
on. After the source copies, its steps run in five lanes side by side, each
lane in order, and it fails unless all 36 steps ended. On a clean clone
with nothing else running it took 12.3 minutes, and the lane of the
patched benches set the time ([run 30](runs/30_release17.rst)).

| release | checks in `make ci` |
|---|---|
| 1.0 | the sign-off checks of the RTL and bench (lock, design, bench, coverage, mutants), the flow through placement, the equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan check |
| 1.1 | the bench on the patched copy (lock, design, bench of the ECO's configuration) |
| 1.3 | the bank gate testbench and its late-enable copy, the proof of its RTL against release 1.1's with the bank wrappers boxed, the flow through placement, the equivalence of its placed netlist with its RTL, its early sign-off, its floorplan check |
| 1.4 | the proof of its RTL against release 1.3's, the flow through spare insertion and placement, the equivalence of its placed netlist with its RTL, its early sign-off, its floorplan check, the tie-bit and spare checks with their broken inputs on the placed layout |
| 1.5 | the lock, design and bench of its copy, and the proof of its RTL with the new bits tied against release 1.4's synthesized netlist |
| 1.6 | the lock, design and bench of its copy, and the proofs of its RTL with the port clear tied and revision 0x03, and of release 1.5's RTL, against release 1.5's synthesized netlist |
| 1.7 | the lock, design and bench of its copy at 0.9375 ns, the proofs of its RTL with the port clear tied and revision 0x02, and of release 1.2's RTL, against release 1.2's synthesized netlist, the flow through placement, the equivalence of the placed netlist with its RTL, the early sign-off, the floorplan check with the 48% ceiling |

The other targets are listed below.

| target | result |
|---|---|
| `make synth`, `make place` | synthesized netlist, placed database |
| `make layout` | clock tree, routing, fill, final DEF and GDS, and the views |
| `make views` | views in build/views (release 1.0), build/views/eco (release 1.1), build/views/1067 (release 1.2), build/views/lp (release 1.3) and build/views/spare (release 1.4): GDS, LEF, Liberty SS and FF, netlist, SPEF SS and FF, SDC of each mode; the hand-off views of the offered releases are in build/views/port (`make port`) and build/views/port1067 (`make port1067`) |
| `make eco` | release 1.1 (withdrawn): the patched copy of RTL and bench (eco/), its reference synthesis, the derived netlist edit, the ECO on the routed release 1.0 database (flow/eco.tcl), GDS and views |
| `make signoff` | from a clean checkout, the layouts and views of releases 1.0 to 1.7, built side by side (`RELEASE_JOBS`, 2 by default), then one after another the sign-off of each release with its own checks: signoff/rroi.toml, rroi_eco.toml, rroi_1067.toml, rroi_lp.toml, rroi_spare.toml, rroi_metal.toml, rroi_port.toml and rroi_port1067.toml; `make signoff SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-offered` | the same build, then the sign-offs of the offered releases 1.6 and 1.7 alone, with their own checks |
| `make g1067` | release 1.2, grade 1067 (withdrawn): its copy of release 1.1's sources (build/1067/src, `clk` at 0.9375 ns), synthesis, layout, reports, GDS and views; `make g1067-place` stops at placement and prints the slack by class |
| `make g1067-own-checks` | the own checks on the grade's build, its RTL against release 1.1's, its LEF pins against release 1.1's, and its floorplan check with the 48% ceiling; `make g1067-own-checks-bad` runs each on a broken input |
| `make g1067-classes`, `make g1067-congestion` | routed slack by class beside release 1.1's; the crossbar's global-route usage beside release 1.0's |
| `make g1067-equivalence`, `make g1067-early` | the grade's placed netlist against its RTL; its early sign-off on the placed DEF |
| `make lp` | release 1.3 (withdrawn): its copy of release 1.1's sources with eco/bank_gate.patch (build/lp/src), synthesis, layout with the gated bank branches, the power gate before routing, reports, GDS and views; `make lp-place` stops at placement and prints the slack by class |
| `make lp-own-checks` | the own checks on release 1.3's build, its LEF pins against release 1.1's, its floorplan check, the bank-branch layout check, the bank gate testbench, the RTL proof against release 1.1 and the power gate; `make lp-own-checks-bad` runs each on a broken input |
| `make lp-power-estimate`, `make eco-power-estimate` | the workload power from a gate-level run of the workload, on release 1.3's tree stage and on release 1.1's routed layout |
| `make lp-branch-timing`, `make lp-picture` | each SRAM pin's routed arrival and slew against its registers at SS and FF; the layout picture with the gates and branches marked |
| `make lp-equivalence`, `make lp-early` | release 1.3's placed netlist against its RTL; its early sign-off on the placed DEF |
| `make spare` | release 1.4 (withdrawn): its copy of release 1.3's sources with eco/tie_bits.patch (build/spare/src), synthesis, the spare groups, release 1.3's tree stage with the spares' clocks and leaf sizes finished after it, the power gate, routing, the hold ECO, reports, GDS and views; `make spare-place` stops at placement |
| `make spare-own-checks` | the own checks on release 1.4's build, its LEF pins against release 1.1's, its floorplan check, the bank-branch check, the RTL proof against release 1.3, the power gate, the tie-bit check and the spare check; `make spare-own-checks-bad` runs each on a broken input |
| `make spare-classes`, `make spare-picture` | routed slack by class beside release 1.3's; the layout picture with the spare groups marked |
| `make spare-equivalence`, `make spare-early` | release 1.4's placed netlist, spares included, against its RTL; its early sign-off on the placed DEF |
| `make metal` | release 1.5 (withdrawn): its copy of release 1.4's sources with eco/drop_flag.patch and eco/tb_drop.patch (build/metal/src), its reference synthesis, the fix on release 1.4's final layout (flow/metal.tcl with flow/metal_edit.txt), the records of nets, layers and new paths (`make metal-record`), reports, GDS and views |
| `make metal-own-checks` | the own checks on release 1.5's build, its LEF pins against release 1.1's, the two-step proof of the fix's netlist, the RTL proof against release 1.4, and the spare and tie-cell checks against release 1.4's layout; `make metal-own-checks-bad` runs each on a broken input, and release 1.5's bench on release 1.4's RTL (`make metal-bench-release14`) |
| `make metal-classes`, `make metal-picture` | routed slack by class beside release 1.4's; the picture of the fix on release 1.4's layout |
| `make port` | release 1.6: its copy of release 1.5's sources with eco/port_reset.patch and eco/tb_port_reset.patch (build/port/src), its reference synthesis, the fix on release 1.5's final layout (flow/metal.tcl with flow/port_edit.txt), the records of nets, layers and changed paths (`make port-record`), reports, GDS and views |
| `make port-own-checks` | the own checks on release 1.6's build, its LEF pins against release 1.1's, the two-step proof of the fix's netlist, the RTL proofs against release 1.5, and the spare and tie-cell checks against release 1.5's layout; `make port-own-checks-bad` runs each on a broken input, and release 1.6's bench on release 1.5's RTL (`make port-bench-release15`) |
| `make port-classes`, `make port-picture`, `make port-layout-picture` | routed slack by class beside release 1.5's; the picture of the fix on release 1.5's layout; the README's picture |
| `make port1067` | release 1.7: its copy of release 1.2's sources with eco/port_reset_1067.patch and eco/tb_port_reset_1067.patch (build/port1067/src, `clk` at 0.9375 ns), synthesis, the grade's layout stages, reports, GDS and views; `make port1067-place` stops at placement and prints the slack by class |
| `make port1067-own-checks` | the own checks on release 1.7's build, its LEF pins against release 1.1's, its floorplan check with the 48% ceiling, and the RTL proofs against release 1.2; `make port1067-own-checks-bad` runs each on a broken input, and release 1.7's bench on release 1.2's RTL (`make port1067-bench-release12`) |
| `make port1067-equivalence`, `make port1067-early`, `make port1067-classes`, `make port1067-picture` | release 1.7's placed netlist against its RTL; its early sign-off on the placed DEF; routed slack by class beside release 1.2's; the layout picture |
| `make model-latency` | the cycle model's workload at 100, 107 and 114 cycles of memory latency (model/latency_1067.txt) |
| `make own-checks` | scan shift through every chain, four-state reset, Vt share, clock tree, outline and bench figures, view read-back |
| `make own-checks-bad` | each own check run once on a broken input, which it must refuse |
| `make eco-own-checks` | the own checks on the release 1.1 build, the LEF pins against release 1.0's, and the two-step equivalence of the ECO |
| `make eco-own-checks-bad` | the same on broken inputs, and the three new bench cases of release 1.1 on the release 1.0 RTL, each of which must fail (`make eco-bench-release10`) |
| `make eco-equivalence` | the patched RTL against its synthesized netlist, and that netlist against the routed ECO netlist |
| `make eco-picture` | the two ECO pictures in doc/images |
| `make model` | reference model checks and the Murphi slot-protocol models (needs `rumur`) |

Each release has its own sign-off configuration, which includes its limits.
Those of the withdrawn releases, 1.0 to 1.5, stay, and `make signoff` runs them as released.

| release | sign-off | limits |
|---|---|---|
| 1.0 | [signoff/rroi.toml](signoff/rroi.toml) | the specification's, signoff/rroi.limits.toml |
| 1.1 | [signoff/rroi_eco.toml](signoff/rroi_eco.toml), with its frozen table and ECO goals | the specification's, signoff/rroi.limits.toml |
| 1.2, grade 1067 | [signoff/rroi_1067.toml](signoff/rroi_1067.toml) | the grade's, signoff/rroi_1067.limits.toml |
| 1.3 | [signoff/rroi_lp.toml](signoff/rroi_lp.toml) | its own, signoff/rroi_lp.limits.toml |
| 1.4 | [signoff/rroi_spare.toml](signoff/rroi_spare.toml) | release 1.3's, signoff/rroi_lp.limits.toml |
| 1.5 | [signoff/rroi_metal.toml](signoff/rroi_metal.toml), with its frozen table against release 1.4 and the goal on nets routed again | release 1.3's, signoff/rroi_lp.limits.toml |
| 1.6 | [signoff/rroi_port.toml](signoff/rroi_port.toml), with its frozen table against release 1.5 and the goal on nets routed again | release 1.3's, signoff/rroi_lp.limits.toml |
| 1.7 | [signoff/rroi_port1067.toml](signoff/rroi_port1067.toml), with its frozen table against release 1.1 | the grade's, signoff/rroi_1067.limits.toml |

Any open item goes in signoff/pending.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification and plan, with workload, floorplan, clocking, power and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, descriptor, stream, AXI4, ring registers, ordering where requests meet |
| [doc/integration.rst](doc/integration.rst) | integration notes: pins, budgets, clocks, resets, scan, power feed, views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/release_notes.rst](doc/release_notes.rst) | release notes: each release, its commit, the runs that signed it off and rebuilt it, its pictures, its figures beside an earlier release and its listed items |
| [eco/](eco/) | the RTL and bench changes of release 1.1, as patches on release 1.0, the bank gate of release 1.3 (eco/bank_gate.patch), the tie bits of release 1.4 (eco/tie_bits.patch), the dropped-beat flag of release 1.5 (eco/drop_flag.patch, eco/tb_drop.patch) and the port reset fix of release 1.6 (eco/port_reset.patch, eco/tb_port_reset.patch), applied after them, and the same fix on release 1.1's sources for release 1.7 (eco/port_reset_1067.patch, eco/tb_port_reset_1067.patch) |
| [model/latency_1067.txt](model/latency_1067.txt) | the cycle model's workload at three memory latencies, for grade 1067 (generated) |
| [runs/](runs/) | table of runs and a record of each run that decided something |
