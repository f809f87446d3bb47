# kinnow-rroi

kinnow-rroi is the rotated ROI align engine of a detection NPU, built as one
flat ASAP7 hard macro (`rroi`) that closes at 937.5 MHz. It takes ROI
descriptors from the NMS block, fetches feature-map tiles over a 256-bit AXI4
read master into eight 256x64 SRAM banks, samples each ROI on a 7x7 bin grid
with 2x2 bilinear samples per bin, two samples a cycle, and sends pooled INT8
bins on a 64-bit AXI4-Stream. Map size, base address and group count are set
over a daisy-chained register ring. The block is L-shaped, with its upper-right
quarter left to the NMS block.

![Routed rroi block](doc/images/rroi_layout.png)

**The block is not signed off.** The open items are listed under Status.

## Targets and results

The table gives each target of the requirements and the figure measured for
it, with the run that measured it (records in [runs/](runs/)).

| target | limit | measured | run |
|---|---|---|---|
| core clock `clk`, setup at SS with 5% OCV | 937.5 MHz, 28 ps uncertainty | +45.3 ps worst slack, func and shift | 08 |
| hold at SS and FF | 8 ps uncertainty | +6.4 ps worst (FF), +20.1 ps at SS | 08 |
| ring clock `ring_clk` | 100 MHz, asynchronous | met; crossings bounded to 1 ns, 63 crossings of listed schemes | 08 |
| scan shift mode | both clocks 100 MHz | +615 ps setup; 32 chains flushed by the own scan simulation | 08 |
| port budgets (ROI 380, AXI4 470, stream 420, ring 4000 ps) | from the mean clock arrival | met; port registers within 12.3 ps of the mean | 08 |
| SLVT share | at most 35% of cells | 4.3% | 05 |
| outline | L, 1.4:1, upper-right quarter notched, 46% start | 248.886 x 177.660 um, L core 32,249 um2 at 46.0% | 01, 05 |
| edges and layers | interfaces on their edges; signals to M7, power M8/M9 | met (floorplan check, sign-off routing) | 08 |
| static IR drop | at most 3% per rail, SRAMs at 3 mW | **8.40% VDD, 4.38% VSS (open)** | 08 |
| latency, grant to bin | at most 14 cycles | 9 cycles | 03, 08 |
| throughput, sustained workload | at least 1.6 samples/cycle | **0.499 (open)** | 06, 08 |
| size | about 52,000 placed cells, eight 256x64 SRAMs | 50,520 synthesized, 67,404 placed with tree, hold and repair buffers | 08 |
| DRC, LVS, routing | no marker beyond a stock block's | 0 new DRC markers, LVS clean, 0 router markers | 08 |
| RTL checks | coverage 90%, mutants 85% | 99.7% lines, 99.3% branches; mutants **83.3% (open)** | 08 |
| power at the workload | reported | 55.9 mW (45.3 mW in the SRAMs, typical corner) | 08 |

## Status

The latest whole sign-off (run 08, commit 8382689) passed 25 checks and left
three open, each listed with its figure and cause in `signoff/pending`:

- **Static IR drop** is 8.40% on VDD and 4.38% on VSS against 3%. After three
  grid and feed changes the drop is local to bank 0 in the top-left corner,
  60 um along the straps from the nearest VDD bump of the assumed bump
  checkerboard.
- **Throughput** is 0.499 samples per cycle against 1.6. Bank time bounds the
  fixed workload at about 1.44 even with each tile fetched once, so the target
  needs more bank bandwidth than eight single-port banks give. Of the
  workload's 48 ROIs, 28 reach beyond a 2x2-tile window, which the
  requirements say upstream prevents; the workload is kept as it was fixed.
- **Mutants**: 25 of 30 in the general draw are caught (85% needed), all 20
  of the control draw. Three survivors change only speed or power.

The SRAM model has a typical view only, so every figure that rests on its
timing or power is an estimate. Flat timing across a hierarchy is not run,
since the block is a single flat level.

RTL freeze: the RTL is frozen at commit 3521602. Later changes to the RTL
need a reason from a report, a review finding or a failing test. At the
freeze the synthesized cells take 9,226 um2 (flops at their scan size), the
eight macros 5,618 um2, and at 46% utilization the L core is 32,249 um2 within
a bounding rectangle of 248.886 x 177.660 um (44,217 um2).

## Use

The test command, which continuous integration runs (`.ci/run`), is

    make ci

It runs the sign-off checks of the RTL and bench (lock, design, bench,
coverage, mutants), the flow through placement, the equivalence of the placed
netlist with the RTL, the early sign-off on the placed DEF and the floorplan
check, and ends with a line `N passed, N failed`. Other targets:

| target | result |
|---|---|
| `make synth`, `make place` | synthesized netlist, placed database |
| `make layout` | clock tree, routing, fill, final DEF and GDS |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC |
| `make signoff` | the whole sign-off of the level from a clean checkout, then the own checks |
| `make own-checks` | scan shift through every chain, four-state reset, Vt share, clock tree, outline |
| `make model` | reference model checks and the Murphi slot-protocol models (needs `rumur`) |

The sign-off is the installed `signoff` command, configured in
[signoff/rroi.toml](signoff/rroi.toml) with the specification's limits in
signoff/rroi.limits.toml. The tools of each step, their versions and their own
settings are in [tools/README.rst](tools/README.rst). Flat timing across a
hierarchy does not apply: the block is one flat level.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification and plan, with floorplan, clocking and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, descriptor, stream, AXI4, ring registers, ordering where requests meet |
| [doc/integration.rst](doc/integration.rst) | integration notes and hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [runs/](runs/) | table of runs and a record of each run that decided something |
