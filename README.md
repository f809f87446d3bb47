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

**Release 1.0, signed off.** Release 1.0 is commit 95fbee4. Rebuilt from a clean checkout with `make signoff`, it ended `SIGNOFF PASS` at the release bars, and the own checks passed (run 14).

## Targets and results

The table gives each target of the requirements and the figure measured for
it, with the run and commit that measured it (records in [runs/](runs/)). The
release run 14 (commit 95fbee4) rebuilt the block from a clean checkout and
reproduced every figure of run 13.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock `clk`, setup at SS with 5% OCV | 937.5 MHz, 28 ps uncertainty | +32.1 ps worst slack, func and shift | 13, 123fc41 |
| hold at SS and FF | 8 ps uncertainty | +8.6 ps worst (FF), +24.2 ps at SS | 13, 123fc41 |
| ring clock `ring_clk` | 100 MHz, asynchronous | met; 63 crossings of listed schemes, each bounded to 1 ns | 13, 123fc41 |
| scan shift mode | both clocks 100 MHz | +573 ps setup; 32 chains shifted by the own scan simulation | 13, 123fc41 |
| port budgets (ROI 380, AXI4 470, stream 420, ring 4000 ps) | from the mean clock arrival | met; port registers within 7.0 ps of the mean | 13, 123fc41 |
| SLVT share | at most 35% of cells | met (own Vt check) | 13, 123fc41 |
| outline | L, 1.4:1, upper-right quarter notched, 46% start | 248.886 x 177.660 um (44,217 um2, goal at most 44,220), frozen at the RTL freeze; 46.6% start on the new netlist | 13, 123fc41 |
| edges and layers | interfaces on their edges; signals to M7, power M8/M9 | met (floorplan check, sign-off routing) | 13, 123fc41 |
| static IR drop | at most 3% per rail, SRAMs at 3 mW, from the Pad-strap landings | 1.60% VDD, 1.59% VSS | 13, 123fc41 |
| latency, grant to bin | at most 14 cycles | 9 cycles | 13, 123fc41 |
| throughput, sustained workload | at least 1.6 samples/cycle | 1.637 (31,370 cycles) | 11, 7c843cb; 13, 123fc41 |
| throughput, stress workload (`test=reach`) | no target | 0.501 (37,539 cycles) | 11, 7c843cb; 13, 123fc41 |
| size | about 52,000 placed cells, eight 256x64 SRAMs | 52,005 synthesized, 61,220 placed with tree, hold and repair buffers | 13, 123fc41 |
| hold cells | broken down by class | 3,454 (5.6% of cells), from 11,282 in run 08 | 12, f8c1ef9; 13, 123fc41 |
| DRC, LVS, routing | no marker beyond a stock block's | 0 judged DRC markers, LVS clean, 0 router markers | 13, 123fc41 |
| RTL checks | coverage 90%, mutants 85% | 99.7% lines, 99.4% branches; mutants 96.7% (control 100%) | 13, 123fc41 |
| power at the workload | reported | 63.5 mW (45.4 mW in the SRAMs with 3 mW each added, typical corner) | 13, 123fc41 |

## Status

The closure sign-off (run 13, commit 123fc41) and the release sign-off
(run 14, commit 95fbee4, clean checkout, `--release`) passed every check
that applies, and the own checks passed and refused their broken inputs.
signoff/pending is empty: no target is open. What stays listed, without
failing a check:

- One drawn mutant survives: a clock gate's test pin stuck high. The
  register behind it then loads in cycles where its content is never
  selected, so only power changes, and the sign-off's bench may not look
  inside the design.
- The sign-off takes at most 12 bench runs, so the ring-reset and
  both-reset tests share one run.
- The kit's technology LEF has no OVERLAP layer, so the LEF view states the
  L by obstructions; a placer reserves the bounding rectangle, and the
  integration notes say how to place the NMS block in the notch.

The SRAM model has a typical view only, so every figure that rests on its
timing or power is an estimate. Flat timing across a hierarchy does not
apply, since the block is one flat level.

RTL freeze: the RTL was frozen at commit 3521602, with the outline that it
set (248.886 x 177.660 um, 44,217 um2, the L core at 46% utilization). The
one later RTL change, the tracker's window prefetch of commit 41be421,
names its reason (the throughput goal) and has its record in run 11. The
outline is kept, and the new netlist starts at 46.7% of the same L core.

## Use

The build needs the installed `signoff` command, which is the project's
sign-off, and the tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), with the ASAP7 kit of the flow
installation. The test command, which continuous integration runs
(`.ci/run`), is

    make ci

It runs the sign-off checks of the RTL and bench (lock, design, bench,
coverage, mutants), the flow through placement, the equivalence of the placed
netlist with the RTL, the early sign-off on the placed DEF and the floorplan
check, and ends with a line `N passed, N failed`. Other targets:

| target | result |
|---|---|
| `make synth`, `make place` | synthesized netlist, placed database |
| `make layout` | clock tree, routing, fill, final DEF and GDS, and the views |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty SS and FF, netlist, SPEF SS and FF, SDC of each mode |
| `make signoff` | from a clean checkout, the layout and views, the whole sign-off of the level, then the own checks |
| `make own-checks` | scan shift through every chain, four-state reset, Vt share, clock tree, outline and bench figures, view read-back |
| `make own-checks-bad` | each own check run once on a broken input, which it must refuse |
| `make model` | reference model checks and the Murphi slot-protocol models (needs `rumur`) |

The sign-off is configured in [signoff/rroi.toml](signoff/rroi.toml), with
the specification's limits in signoff/rroi.limits.toml and any open item in
signoff/pending.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification and plan, with workload, floorplan, clocking, power and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, descriptor, stream, AXI4, ring registers, ordering where requests meet |
| [doc/integration.rst](doc/integration.rst) | integration notes: pins, budgets, clocks, resets, scan, power feed, views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [runs/](runs/) | table of runs and a record of each run that decided something |
