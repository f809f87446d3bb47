.. ============================================================================
   design_review.rst : review findings on the plan and their fixes
   ============================================================================

==========================
kinnow-rroi Design Review
==========================

1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Findings R1 to R12 come from that review, and S1 to
S5 from a second review of the revised plan. Each finding is listed below with
its failing case, its severity, the fix or the reason for none, and the runs
that cover it. Section numbers refer to the Specification unless the Interface
Specification is named, and run names are those of the Specification,
section 13. The status of each cover is given by the latest runs in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A 14x14 ROI at 45 degrees puts a bin's two row samples 0.71 pixel apart
       on the diagonal, at quads (4,4) and (5,5). Pixels (4,4) and (6,6) are in
       bank 0 at different words. Half the pairs collide (1.33 samples a cycle,
       1.0 at 20x20).
     - Serious
     - Quads are paired from a two-bin window, the oldest with the first
       compatible one (section 4.1). Sixteen smaller banks were not taken,
       because the requirements fix eight 256x64 SRAMs.
     - ``test=angles``, ``test=workload``, model/throughput.py, Murphi
       ``grant_pipeline``
   * - R2
     - Four groups with all ROIs in one window need 16 tiles an ROI against
       8 slots, and each ROI refetches 12 tiles (768 beats against 392 cycles of
       sampling), about 0.5 samples a cycle.
     - Serious
     - ROIs of one window run as a batch, group by group, and the next group's
       tiles are prefetched (section 6.2). The workload uses two groups and is
       fixed before the first throughput run (section 8.3).
     - ``test=workload``, ``test=groups``, model/throughput.py
   * - R3
     - With slots 0 to 3 pinned by one look-ahead ROI and 4 to 7 by another,
       the current ROI's misses are never served, the queue fills and
       ``roi_ready`` stays low.
     - Serious
     - Only the current and the next pass pin slots, and 4 + 4 tiles fit in 8
       slots. The current window's misses go first, and later passes prefetch
       only into slots that neither needs (section 5.2).
     - Murphi ``slot_messages``, ``test=groups`` (three disjoint windows)
   * - R4
     - A short ROI retires while three of its tiles fill. A later window takes
       their slots and uses IDs 5 to 7 again, the old beats are counted as the
       new fill, and slot 5 is marked ready with the wrong tile. A core reset
       in mid-fill does the same.
     - Serious
     - A filling slot is never replaced (section 5.2). ``rst_n`` resets the
       AXI4 interface, and the slave is reset with it (Interface
       Specification, section 3).
     - Murphi ``slot_messages``, ``test=memory``, ``test=reset_core``
   * - R5
     - With a map 100 pixels wide, tile column 6 covers x = 96 to 111 and is
       fetched. A sample at x = 104 reads padding, and one at x = 99.5 gives a
       padding pixel half its weight.
     - Serious
     - A sample outside the map reads zero, and an inside sample's neighbour
       past the right or bottom edge is masked (section 2.5).
     - ``test=edges``, ``test=random,seed=1``
   * - R6
     - The cosine at code 0 needs entry 128 of the table. A 7-bit index wraps
       to entry 0, so at codes 0, 128, 256 and 384 both step vectors are zero
       and all 196 samples land on one point.
     - Serious
     - Index 128 is decoded as exactly 16384 (section 2.2).
     - ``test=angles``
   * - R7
     - Frame n leaves tile (3,2) in slot 2. Frame n+1 is written at the same
       base address, and its first ROI in that window pools frame n's pixels.
     - Serious
     - A new map needs a commit, which frees all slots once no fetch or
       fill is in flight (section 5.3, Interface Specification, section 6.2).
     - ``test=ring``
   * - R8
     - 28x28 ROIs at angle 0 whose windows step one tile a pass bring two new
       tiles a pass while their reads use all eight banks. A pass takes 98 + 64
       cycles, 1.21 samples a cycle.
     - Serious
     - The bank-time and AXI budgets are stated (sections 8.1 and 8.2), fill
       writes use banks that reads leave idle, and the model computes both
       budgets for the workload.
     - ``test=workload`` (new-tile rate and stall cycles beside the
       throughput), model/throughput.py
   * - R9
     - ``axi_rready`` depended on ``axi_rid`` in the same cycle, leaving
       1,066.7 - 470 - 470 - 28 = 99 ps for logic and edge wires that need 110
       to 130 ps at SS.
     - Serious
     - All output ports are driven by flip-flops and all inputs go first to
       a flip-flop or slice. ``axi_rready`` is a flip-flop, high only while
       each fill buffer has room for a beat (section 3.4).
     - Sign-off port budgets, and the sign-off timing check that no path runs
       from an input port to an output port
   * - R10
     - An ROI 17 pixels wide at angle 0 centred at x = 23.41 has its footprint
       in tile columns 0 and 1, but its last sample, at x = 31.30, reads pixel
       32 in column 2, which a one-bit quadrant select maps into column 0.
     - Serious
     - The window origin is taken from the corner samples, and the window
       moves to the oldest quad's tile when a quad reaches outside it
       (section 4.4). The first fix, zero bins with the error flag for an ROI
       whose reach does not fit, is withdrawn (S1).
     - ``test=angles`` (reach past the window, oversize ROI)
   * - R11
     - Bins 0 to 20 of an ROI leave before the fill of its second tile ends
       with SLVERR. A flag for the whole ROI cannot cover them.
     - Minor
     - The error flag is kept per bin (section 2.7).
     - ``test=errors``
   * - R12
     - At four channels the banks hold eight 1-KiB tiles, and at sixteen a
       tile is 4 KiB (128 beats), which halves the AXI budget per sample.
     - Minor
     - Tile size and burst length follow ``CHANNELS``, four channels put a
       bin in the low half of a beat, and sixteen is taken only where the
       model shows that the workload meets its throughput (section 12).
     - model/throughput.py at the value that the first synthesis selects
   * - S1
     - An ROI at angle 0, centred at (21.9375, 16), 20x20 pixels, has its last
       sample at x = 31.22, which reads column 32 in tile column 2. The reach
       rule sent this legal ROI out as 49 zero bins with the error flag.
     - Serious
     - The window moves during a pass (section 4.4), and such ROIs are pooled.
       The rule that the reach must fit a 2x2-tile window is withdrawn.
     - ``test=angles`` (this exact ROI and other boundary ROIs)
   * - S2
     - A map commit had no defined order against ROIs already accepted.
     - Serious
     - On a commit the core stops accepting ROIs, finishes the accepted ROIs
       and their fetches, then copies the configuration, frees all slots,
       reports it and reopens the port. ROIs accepted before the commit use
       the old map (section 9.2, Interface Specification, sections 6.2 and 9).
     - ``test=ring`` (commit while ROIs are queued)
   * - S3
     - A 22x22 ROI at 22.5 degrees has bins with quads at (4,4), (5,4), (3,5)
       and (5,6). Rows conflict on bank 7, columns on bank 1 and diagonals on
       bank 0. Pairing within the bin takes three cycles a bin, about 1.33
       samples a cycle.
     - Serious
     - The arbiter pairs the oldest quad with the first compatible quad of a
       two-bin window (section 4.1). The resulting rate comes from the model
       and the workload run.
     - ``test=angles``, ``test=workload``, model/throughput.py, Murphi
       ``grant_pipeline``
   * - S4
     - On a map of all 100s, an ROI at angle 0, centred at (6, 20), 14x14
       pixels, has two samples of its first bin at x = -0.50. Per-pixel masks
       let their right neighbour count and gave 75 where 50 is required.
     - Serious
     - A sample outside the map reads zero as a whole. Single-pixel masks
       apply only to an inside sample's missing neighbour (section 2.5).
     - ``test=edges`` (this exact ROI on the uniform map)
   * - S5
     - A ring reset during a commit could change the configuration while the
       core copies it.
     - Serious
     - The held registers are not reset by the ring reset and cannot be
       written while a commit is pending, and the core copies only while it
       sees the request, so a copy reads one stable configuration. Each
       reset's minimum length covers the other domain's synchronizer
       (sections 9.2 and 9.3, Interface Specification, section 6).
     - ``test=reset_ring,reset_both`` (each cycle of the handshake, both
       together),
       ``test=ring`` (writes while pending), and the four-state reset
       simulation ``make check-xprop``, which found that a 32-cycle core reset
       was too short when both resets start together (run 04)

2. Weaknesses found later
=========================

The weaknesses below were found after the plan was fixed, by the model, the
runs, the mutant draws or a later reading of the design. Their status is
given beside each.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - ID
     - Weakness
     - Status
   * - W1
     - The first sustained workload held 28 ROIs of 48 whose reach spans
       three tiles across or down, although the requirements say that
       upstream level assignment keeps every footprint inside a 2x2-tile
       window.
     - Closed. It became the stress run ``test=reach`` (finding L1), and
       the sustained workload of section 8.3 keeps the contract.
   * - W2
     - Bank time bounded the first workload at about 1.44 samples per cycle
       even with every tile fetched once.
     - Closed with W1. The sustained workload reaches 1.637 (run 11).
   * - W3
     - Drawn mutants survived the bench.
     - Each behavioural survivor of the draws of runs 08 and 13 has a test
       that kills it on a mutated copy. One kind cannot be seen at the
       ports: a clock gate's test pin stuck high reloads a register whose
       content is then never selected, so only power changes, and the
       sign-off's bench may not look inside the design. It stays a
       survivor.
   * - W4
     - The late-ROI case first written for finding V3 also passed on the
       earlier tracker, so it could not tell the rules apart.
     - Closed. The case now sends the late ROI at a fixed point of the
       running batch and checks the pass order and each window's fetches.
   * - W5
     - A beat with no burst outstanding corrupts a ready slot in release 1.0.
       Steered by its ID alone, it is counted and written into that slot's
       bank rows, and its 64th beat marks the slot received. The tile's
       pixels change with no error shown, and the extra count shifts the
       next burst on that ID.
     - Fixed in release 1.1 by the read-channel drop (section 3.2). Release
       1.0 keeps it, and its users must rely on the interface's rule that the
       slave returns no such beat (Interface Specification, section 3).
   * - W6
     - The ID register reads 0x524F4902 in releases 1.1, 1.2 and 1.3, so
       software cannot tell the three apart, although release 1.1 made the
       low byte a revision for that purpose.
     - Kept. Their function, register map and cycle counts are the same,
       so software needs no difference. The NPU must know from its build
       which part it carries, for its clock and power budgets too.
   * - W7
     - The 58.0 mW goal of release 1.3 leaves about 0.5 mW, which is 2.5
       points of enable duty over all eight banks (section 15.6). The
       budget's duty is a planning estimate, so a workload whose banks are
       enabled slightly more often than estimated fails the goal with the
       design correct.
     - Measured. The duties are 69.8% to 71.2% (Specification, section
       15.3), as planned, and the sign-off gave 57.09 mW, 0.91 mW under the
       goal (run 20). The thin margin also makes the goal a cover for a
       bank gate held open, which costs about 0.74 mW and cannot be seen at
       the ports (W3).

3. Later review
===============

The design as signed off in run 08 was read again against the requirements
and the plan. Findings L1 to L5 come from that reading, and V1 to V5 from a
further review of the changes to the plan that followed. Each is listed
below with its cover and its outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Finding
     - Fix
     - Cover and outcome
   * - L1
     - The sustained workload broke the input contract: 28 of its 48
       footprints lay outside every 2x2-tile window, and its clusters needed
       1.71 new tiles a pass against the 1.29 that bank time leaves at 1.6
       samples a cycle. It measured a stress case.
     - A dense sorted scene inside the contract replaces it (section 8.3).
       The first workload stays as the stress run ``test=reach``.
     - Fixed. ``test=workload`` runs the dense sorted scene at 1.637 samples
       per cycle (run 11), and ``test=reach`` reports the first workload as
       ``reach_samples_per_cycle`` with no target.
   * - L2
     - The drop analysis was fed from an assumed bump checkerboard, so it
       counted the NPU's spreading across M9 inside the block's share.
     - The feed is the NPU's Pad-strap landings on the M9 pins (section
       11.2). The first M9 pair moved west and the banks gained M5 straps.
     - Fixed. The sign-off ir check, fed at the Pad-strap landings, passes on
       both rails (runs 12 and 13).
   * - L3
     - The tracker looked ahead one pass against a 100-cycle memory, and the
       cycle model lagged the RTL (0.26 against 0.499).
     - The model follows the RTL cycle by cycle (run 09). The tracker
       prefetches the next group's window and a committed next batch
       (sections 5.2 and 6.2).
     - Fixed. The model and the RTL agree to the cycle on both workloads (runs
       09 and 11), and both Murphi models were rerun for the new rule (section
       5.5).
   * - L4
     - About 8,700 hold cells (by the final count 11,282, 17% of the placed
       cells) were not broken down by cause.
     - scripts/hold_classes.py breaks them down. 78% sat on scan links
       between flip-flops of different clock gates, so the chains are
       stitched gate by gate.
     - Fixed. The hold cells fell from 11,282 to about 3,100, and the breakdown
       is written by the final stage (runs 12 and 13).
   * - L5
     - Five drawn mutants survived without better tests.
     - One directed test each, the design and the draw unchanged.
     - Fixed but for one. Tests in ``test=memory``, ``test=angles`` and
       ``test=edges`` kill four of the five survivors on mutated copies, and
       the draw of run 13 passes the mutants check. The clock gate's test pin
       stuck high changes only power and stays listed in section 2.
   * - V1
     - Raster arrival order split each window's ROIs across the queue, so
       batches were small and windows returned after many other tiles.
     - The workload arrives in window-key order with up to eight places of
       disorder. The model reports batch size and fetches a pass before the
       RTL runs (section 8.4).
     - Fixed. The prediction (41 batches of 3.20 ROIs, 0.35 fetches a pass) was
       committed before the RTL ran the workload (run 09).
   * - V2
     - The footprint rule of the corners is weaker than the reach: a legal
       ROI can read one pixel past its window.
     - Such ROIs stay in the workload, and their window moves are counted.
     - Fixed. Two such ROIs are in the workload, and its 4 window moves are
       counted in section 8.4.
   * - V3
     - Prefetching the next batch could evict tiles that a late ROI of the
       current window needs.
     - Fetches go in window order, the next batch is committed before its
       window is fetched, a late ROI of the running window waits for the
       window's next visit when another window is committed (and joins the
       next batch when its own window is), and the spare-slot conditions
       keep a filling slot from being the only place for the current or
       next pass.
     - Fixed. ``test=groups`` sends a late ROI of the running window after the
       next batch's window starts to fill, and the Murphi model's
       counterexample with the rule removed is listed in section 5.5.
   * - V4
     - The SRAMs are counted at about 5.7 mW each where the requirements say
       3 mW, because the configured 3 mW is added to the Liberty power.
     - None. The overcount errs on the safe side and is stated.
     - Wrong in part, kept as a margin. The closure record gives the split of
       the power between the SRAMs and the cells (run 13).
   * - V5
     - Feeding a whole M9 strap would count no drop between landings.
     - The sources are the landings only, five points each along the M9
       strap inside the Pad strap.
     - Fixed. The sources are 300 points on VDD and 230 on VSS, five at each
       landing (signoff/rroi.toml).

4. Tracker review
=================

The new slot and batch rule (sections 5.2, 6.2 and 6.3) was reviewed from
the requirements and the specification alone before its RTL was written.
The findings and their outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - ID
     - Finding
     - Outcome
   * - T1
     - Pins that cover only a pass's own reach let the next batch's fetches
       evict tiles that another ROI of the running batch still needs, which
       breaks the promise that each group's tiles are fetched once a batch.
     - Fixed in the rule: the first two windows pin every resident tile of
       their 2x2 window.
   * - T2
     - The commit instant was stated in three ways.
     - Fixed in the rule: a batch starts when its first pass is handed out,
       and the commit follows once every pass of the earlier groups has
       been handed out.
   * - T3
     - A late ROI that waits for its window's next visit can cost a revisit.
     - The cycle model counts deferred ROIs and their fetches, and its
       figure includes them. On the sustained workload no ROI is deferred,
       and on the stress workload 2 are, at a cost of 14 fetches (run 11).
   * - T4
     - The Murphi slot model described the earlier rule.
     - Fixed. Both models were extended to the three windows, the commit and
       the waiting bound, and four rule removals give their counterexamples
       (section 5.5).
   * - T5
     - A slot pinned by the next pass and needed by the later window fitted
       no victim class, and the choice within a class was not stated.
     - Fixed in the rule: each slot falls in the first class that holds,
       and the least recently used slot of a class is taken.
   * - T6
     - It was open which entries set the committed window's quadrants.
     - Fixed in the rule: the first four of its entries in the queue at the
       commit.
   * - T7
     - "Held" was not defined for filling slots or for tiles outside the map.
     - Fixed in the rule: a tile is held when a slot holds it, ready or
       filling, and tiles outside the map count as held.
   * - T8
     - In a last group with nothing committed, the later window could name a
       stale window.
     - Fixed in the rule: the later window is the one committed during the
       running batch, else none.
   * - T9
     - Two origins can share one clamped key.
     - Fixed in the rule: windows are compared by signed origin, and keys
       only order them.

5. Release 1.1 review
=====================

The read-channel change of release 1.1 (sections 1.4 and 3.2) was reviewed
against the requirements, the plan with the change, and the released
specification, interface and fetch RTL, by working cases through it. The
review found that no legal beat is dropped when a burst counts as outstanding
while its slot is busy and not yet received, that this needs no new flip-flop
and keeps every cycle count, and that errored beats and ``axi_rlast``
mismatches are handled as before. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Finding
     - Fix
     - Cover
   * - E1
     - Without the rule that the NoC port is reset with the core, a core
       reset alone reopens R4. A commit pending across the reset is served
       about 10 cycles after ``rst_n`` rises, the ROI port opens about 30
       cycles later, and the first miss takes slot 0 with ID 0. The 64 stale
       beats of an ID 0 burst whose address was taken at the first edge of
       the reset then arrive while ID 0 is outstanding again. Slot 0 becomes
       ready with the old tile and no error, and the new burst's beats are
       dropped.
     - The NoC port is still reset with ``rst_n`` or drained before it rises
       (Interface Specification, section 3). The drop protects only IDs with
       no burst outstanding, and the integration notes state both.
     - ``test=reset_core`` as in release 1.0, and the memory-reset rule of
       the Murphi model ``slot_messages`` (section 5.5)
   * - E2
     - The routed database has no free site, because the fill stage fills
       every empty site with filler and decap cells. A new gate first needs
       fill removed, which fails the frozen placement check on the removed
       cells. The detailed router also touches nets next to the edited ones,
       so a bound of re-routed nets equal to the edited nets fails.
     - The ECO removes fill where the new gates go and fills again. The
       sign-off's frozen check leaves filler and decap cells out, and a name
       in the frozen table that matches no change fails it, so the fill is
       not listed there. The table excepts the 7 release 1.0 gates that the
       edit removes, with their reason, and the bound on re-routed nets is
       set from a trial run (102).
     - The frozen check of the ECO's sign-off (run 15)
   * - E3
     - The new ID value fails four checks of the release 1.0 testbench, which
       expect 0x524F4901 in the ID read, after a write, after a ring reset and
       after both resets.
     - The testbench patch of release 1.1 expects 0x524F4902 in those checks
       (section 13), and the plan no longer says that every test is
       unchanged.
     - The ECO's testbench runs
   * - E4
     - Stale beats after a new map's commit set STATUS bit 2 when they are
       dropped.
     - None beyond E1. Such beats arrive only where the NoC port is neither
       reset nor drained, which E1 rules out.
     - As E1

6. Release 1.2 review
=====================

Speed grade 1067 (release 1.2, Specification section 14) was reviewed against
the requirements, the plan with the grade, the grade's limits beside release
1.0's, and the released bench, design description and run records, by working
cases through the change. The review found sound the 129 ps taken from every
release 1.0 slack to forecast the gap, since uncertainty and OCV do not scale
with the period; a flip-flop at every port; the SRAM at 3.42 mW; the crossing
bound of one core period, which needs the grade's own constraint files; the
60 ns core reset against the 64-cycle minimum; and latency, scan and shift
mode unchanged. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Finding
     - Fix
     - Cover
   * - G1
     - The limits alone do not hold the grade to release 1.1's slot. A die of
       240.0 x 177.66 um, or release 1.1's outline with one AXI4 pin moved by
       a track, passes every limit and fits neither the NPU floorplan nor its
       straps. A clock tree rebuilt on the new netlist changes the insertion
       delay that the NPU balances its port registers to, and the block's
       current rises with the clock.
     - The grade's sign-off configuration has a frozen table against release
       1.1's final layout that keeps ports, pins, pin order and outline. The
       grade's abstract is compared pin by pin with release 1.1's. The
       integration notes give the grade's insertion delay at SS and FF and
       its rail currents beside release 1.1's (Integration Notes, sections
       3.1 and 7.3).
     - The frozen check of the grade's sign-off, and
       ``make g1067-check-pins`` (a pin moved by one track must fail it)
   * - G2
     - The throughput figure assumes a memory that is 12% faster in
       nanoseconds. The bench's memory answers 100 cycles after the address
       handshake: 93.75 ns at the grade against 106.7 ns at release 1.0's
       clock. A goal of samples per ns passes whenever 1.6 samples a cycle
       does at 0.9375 ns, so it checks nothing.
     - The cycle model's prediction of the sustained workload at 100, 107
       and 114 cycles is committed before the grade's sign-off (1.637, 1.632
       and 1.628 samples a cycle, model/latency_1067.txt). The Specification
       (section 14.5) and the integration notes state that the figure
       assumes 100 cycles. Samples per ns are recorded without a bound.
     - ``make model-latency``, and the bench figures of the grade's sign-off
   * - G3
     - The locked run list names no clock period, so the grade's bench would
       run at the bench's default of 1.0667 ns: the power activity would come
       from a run 13.8% slow, the ring would run at 9.4 instead of 10.7 core
       cycles, and the core reset's 64-cycle minimum would never be simulated
       at the grade's 60 ns.
     - The grade's design description, generated from release 1.1's by
       scripts/design_1067.py, gives ``clk`` a period and target of 0.9375 ns,
       which the sign-off passes to every bench run.
     - The sign-off's bench check of the applied clock period, and
       ``test=reset_core`` and ``test=reset_ring,reset_both`` at the grade.
       The own four-state reset simulation keeps the locked bench's fixed
       1.0667 ns period (README, Status).
   * - G4
     - The fixed outline lets the starting utilization climb: each 1% of
       cell growth adds about 0.29 points to the 46.6% at which release 1.0
       started, whose floorplan release 1.1 kept, so 10% growth from
       synthesis at the shorter period starts near 49.5% in a wire-bound
       crossbar, and the floorplan check bounds the start only from below.
     - The grade starts at no more than 48%. The grade's floorplan check
       holds that ceiling, and the crossbar's global-route demand is
       reported beside release 1.0's global route, which release 1.1 kept.
     - ``make g1067-check-floorplan`` (a start of 48.1% must fail it) and
       ``make g1067-congestion``

7. Release 1.3 review
=====================

Release 1.3 (Specification, section 15) was reviewed against the
requirements, the plan with the power recovery, the release's limits beside
release 1.0's, and the released bank wrapper, clock gate, datapath,
arbiter, SRAM model and view, tree stage and run records, by working cases
through the change. A minimal pair of a flip-flop, a clock gate and an SRAM
was run through the equivalence checker. The review found that gating with
the registered enable keeps every read, write, back-to-back access, the
crossbar's capture a cycle later, the fill path, power-up and both resets
as in release 1.1. It also found sound the shift mode, in which ``scan_en``
opens each gate as release 1.1's free clock did, the enable's whole cycle
from its register, the 2.52 mW of clock-pin power a bank and the 5.9 mW
saving, the goal of exactly 31,370 cycles, the +15 ps floor on setup slack
for power recovery, and the static drop, which can only fall. Its findings
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - Release 1.0's tree stage takes each SRAM clock pin off its net
       before the tree is built and hangs it afterwards on a buffer chain
       from an ungated tap. Reused unchanged, it puts every SRAM back on a
       free-running clock and leaves its gate driving nothing. The bench
       still passes, and only the sign-off's netlist comparison and the
       power goal notice, after a full layout. Left on the gate instead, an
       ICGx1 driving the 25 fF pin gives about 170 ps of rise transition at
       TT against the 60 ps clock-pin limit, and adds about 130 ps to the
       branch.
     - Serious
     - Release 1.3 has a tree stage of its own (flow/cts_lp.tcl). It places
       each bank's gate at the head of the branch next to the ungated tap
       that timing chooses, sizes it from ICGx1 up until its output edge is
       at most 45 ps at SS, and drives the buffer chain to the SRAM pin from
       it. The pin's arrival, gate included, is timed to its neighbour
       registers at SS and reported at FF (section 15.5).
     - ``make lp-check-branches`` on the final layout, which must fail on
       release 1.1's layout and on a copy with bank 5 hung on its tap, the
       own clock check of the slew at every clock-tree pin
       (``make lp-own-checks``), and the power goal of 58.0 mW
   * - P2
     - The equivalence proof as planned cannot pass. With the SRAM read as
       a box, its clock pin is a compare point. A flip-flop, gate and SRAM
       against the ungated pair is refuted at ``u_ram.clk`` in every mode
       of the checker, no setting exempts one pin, and leaving the SRAM out
       leaves ``rd_out`` undriven.
     - Serious
     - Release 1.3's RTL is proved equal to release 1.1's with
       ``rroi_bank`` a box in both and clock gates read as enables. Release
       1.1's wrapper has no ``scan_en``, so its copy for the proof gains
       that box pin and nothing else (tests/cases/bank_box_pin.patch), and
       the pin is compared too. The wrapper gains an input, and the block's
       ports do not change. The wrapper alone has its own testbench, in
       which the SRAM clock must rise exactly at the edges with the enable
       high (section 15.7).
     - ``make lp-rtl-equivalence``, which must fail with release 1.0's RTL
       as the golden, and ``make lp-check-bank-gate``, which must fail on a
       copy whose enable is one cycle late. CI runs both.
   * - P3
     - The plan's own estimate, 63.45 - 0.293 x 20.17 = 57.54 mW before
       the gates' own power, missed its first goal of 57.0 mW. The 24 mW
       added for the SRAMs cannot move, so 57.0 mW asked 16% of the
       movable 39.45 mW. Every register group of 8 bits or more under an
       enable already has its gate (46 gate instances in the RTL), so the
       first further lever had little to find, and downsizing had no
       estimate. The cell split also counted leakage twice, and the spread
       of the banks' enable counts was understated.
     - Serious
     - The goal is 58.0 mW, which the bank gates reach with about 0.5 mW
       to spare (W7). Further levers are reported and not counted on. The
       split is recomputed from run 19's per-instance power report by
       scripts/power_split.py (section 15.2). The cells draw 18.07 mW, of
       which 0.10 mW is leakage, and the block leaks 1.13 mW in all, 1.03
       mW of it in the SRAMs. Each bank's duty is measured on the workload
       (section 15.3).
     - The power goal of release 1.3's sign-off, and the power split
       beside release 1.1's (section 15.8)

8. Release 1.4 review
=====================

Release 1.4 (Specification, section 16) was reviewed against the
requirements, the plan with the spare cells, the locked limits, and the
released flow, RTL, sign-off configuration and records, by working the
change as outlined (spare groups on a grid, every input tied, clock pins
included, off the scan chains, placed after global placement) through
them. The review found sound the cell kinds, each of which the kit's LVT
library holds at x1 or larger, the bar on weaker sizes, which the flow
lifts for the delay cells alone, the sign-off's needing no entry for the
spares, a synchronizer of spares needing a crossing entry in the later
fix's own configuration, and the frozen check's ``base_layers`` item for
judging a later metal-only fix. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The scan stitch stops on a scan cell whose clock has no port. A
       spare with its scan enable tied is stitched but loads its tied data
       in shift, so every later bit of its chain reads constant. A plain
       flip-flop with a tied clock is an unclocked register, which the
       placement report turns into an error, and it breaks the rule that
       every register is scanned.
     - Serious
     - The spare flip-flops are the design's scan cell (SDFHx1), created
       after global placement and before the stitch, clocked from ``clk``
       (from ``ring_clk`` in the two groups nearest the ring station), with
       the scan enable on ``scan_en`` and only the data input tied, and
       stitched like every other register (section 16.3).
     - The stitch and the placement report on release 1.4, the own scan
       shift simulation through every chain, and the own spare check
       (``make spare-check-spares``)
   * - S2
     - The ring read multiplexer reads ``STATUS`` as zeros above bit 2 and
       ``ID`` as a constant, and synthesis folds them. Changing the
       revision to 0x03 or adding a sticky ``STATUS`` bit 3 would need a
       new term with an address decode that may exist as no net.
     - Serious
     - The revision byte and ``STATUS`` bits 3 to 7 are driven by kept tie
       cells in a wrapper (``rroi_tie_bits``), so that the multiplexer has
       a term for each and a fix moves one input in metal (section 16.2).
     - ``make spare-rtl-equivalence`` (release 1.4's RTL against release
       1.3's, which must fail with the revision at 0x03), the locked bench
       reading ``ID`` and ``STATUS``, and ``make spare-check-tie-bits`` on
       the final netlist, which must fail on a copy with one tie folded
   * - S3
     - The floorplan stage prints the start figure from the synthesized
       netlist and the floorplan check reads only that line, so spares
       created after global placement are outside the 48% ceiling.
     - Moderate
     - The spare stage prints the start figure with the spares' area added
       to the floorplan's, and the floorplan check and the own target
       check read that line (section 16.3).
     - ``make spare-check-floorplan``, which must fail on a copy of the
       line that records 48.1%
   * - S4
     - Routing waits for a tree-stage estimate under 57.5 mW, and release
       1.3 estimated 57.28 mW, so the margin is 0.22 mW, not 0.91 mW. A
       clocked spare scan flip-flop costs about 0.8 uW at 937.5 MHz before
       its share of the leaf buffers.
     - Serious
     - The tree-stage estimate names the spares' own share, cells and
       leaf buffers (section 16.5). Balanced by the tree builder, the
       spares cost far more than the plan's 0.1 mW, and the release's tree
       finish keeps them out of the build and sizes the ungated leaves
       (section 16.4).
     - The tree-stage estimate that routing waits for
       (``make spare-power-gate``), and the power goal of the sign-off
   * - S5
     - A metal-only fix cannot add hold repair. Release 1.3 needed 1,830
       delay cells on register inputs, and a new register-to-register link
       such as a synchronizer's two stages may need one.
     - Moderate
     - Each group holds two of the delay cells that hold repair uses, the
       shortest (HB1xp67) and the longest (HB4xp67).
     - The own spare check's kinds

9. Release 1.5 review
=====================

Release 1.5 (Specification, section 17) was reviewed against the requirements,
the plan with the metal-only fix, the released fetch, commit, ring station and
synchronizer RTL, the patches of releases 1.1 and 1.4, the constraints, and
release 1.4's sign-off configuration, spare stage, tree finish and documents,
by working cases through the fix by reading. No tool was run for the review.

The review found the following sound. A dropped beat in the same cycle as an
applied commit leaves both sticky bits set, and release 1.5's bench must check
that case, since a clear-first slip would otherwise go unseen. ``rst_n`` alone
clears the drop event and the sticky, and the synchronizer follows in two to
three ring cycles. ``ring_rst_n`` alone leaves bit 3, and a drop after
``rst_n`` ends is flagged once ``axi_rready`` rises. A first stage that also
feeds a scan input makes no live path while ``scan_en`` is held at 0. Release
1.4's netlist already has the nets that the fix reads (the data input of
``beat_valid``, the enable of the beat registers' clock gate, and the core
reset), and one spare group each covers the drop event, the sticky, and the
synchronizer with its inverters. The drop event's data comes through the fetch
class, which has +91.2 ps of setup at SS in release 1.4 (section 16.8). The
new crossing is bounded by the existing clock-to-clock maximum delay and its
hold false path. The frozen items judge instances and drivers, and power
should not change, because the spare flip-flops are already clocked. Both
proofs as planned can pass, and the proof of release 1.5's RTL against release
1.4's would fail without the ties of bit 3 and the revision.

The fix maps each new register of the RTL to a spare flip-flop of release 1.4.
The drop event and the sticky take ``clk`` spares of the groups beside
``axi_error_event`` and ``error_sticky``, whose instances the fix record
names. The synchronizer's stages are planned on the spares listed below, and
the findings name them by role only.

========================================  ==========================  ===================
RTL register                              Role                        Spare instance
========================================  ==========================  ===================
``u_ring.u_station.u_drop_sync.meta``     first synchronizer stage    ``spare_g26_dff0``
``u_ring.u_station.u_drop_sync.stable``   second synchronizer stage   ``spare_g26_dff1``
========================================  ==========================  ===================

Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Finding
     - Fix
     - Cover
   * - M1
     - The drop event sits beside the fetch unit near the south edge and
       the sticky beside the commit unit near the ring station, 120 to 160
       um apart. An x1 spare flip-flop's output reaches the 320 ps
       transition limit at SS at about 27 fF, which is about 140 um of wire
       with its loads, and a metal-only fix cannot add a buffer.
     - The link runs through spare buffers and inverters of the groups
       along its way. The fix stage reports transition, capacitance and
       slack at SS, and hold at FF, on every changed net. A new link that
       misses hold at FF takes a spare delay cell.
     - The sign-off's electrical and timing checks on release 1.5's
       layout, and the fix stage's per-net report (transition,
       capacitance and slack at SS, hold at FF, on every changed net),
       recorded in the release's run record
   * - M2
     - A synchronizer's first stage may be its chain's tail. Chain 0 holds
       the ``ring_clk`` registers with the four spares of groups 16 and
       26, and the stitch ran while their data inputs were tied, so nothing
       kept a spare off the chain's end. A first stage at the tail also
       drives ``scan_out[0]``, which the crossings check refuses.
     - The stage order is chosen from release 1.4's chain list, and
       neither stage is the last flip-flop of its chain. Both planned
       stages are in chain 0. In release 1.4's final netlist the first
       stage's output feeds the second stage's scan input, and the second
       stage's output feeds the scan input of a further flip-flop.
     - The sign-off's crossings check on release 1.5's layout, and the
       own scan shift simulation on the fix's netlist
   * - M3
     - The spare scan flip-flop has an inverted output only (QN). Done
       literally, the plan makes ``STATUS`` bit 3 read 1 after reset and 0
       after a drop, and a net named after a register would carry its
       inverse.
     - Each spare register holds its RTL value, and a spare inverter of
       its group turns QN back where the logic reads the true value. The
       fix record gives the polarity of each new net and maps each RTL
       register to its spare instance, which the crossing entry of the
       release's sign-off configuration also names. No net is renamed
       after a register.
     - The fix record and the crossing entry naming the spare instance,
       the bench on the fix's netlist in the sign-off's gate simulation,
       and the own proof of the fix's netlist against release 1.5's RTL
       (``make metal-equivalence``), which must fail on a copy with the
       bit 3 term left on its tie cell
   * - M4
     - The changed layers cannot be a sign-off goal. The frozen check
       measures cells added, removed, resized and moved and nets routed
       again, and a goal on a figure that no check measures fails the
       goals check.
     - Nets routed again is the only goal taken from the fix's trial. The
       frozen table's layers list holds the power layers and every routing
       layer that the trial left untouched, so the layers are held by that
       list and not by a goal.
     - The sign-off's frozen check (ports, pins, pin order, outline,
       placement, clock tree, base layers, and the layers list of
       untouched routing layers and the power layers) and its goals check
       (nets routed again, the only goal from the trial)
   * - M5
     - Bits 2 and 3 can disagree for one read. One dropped beat sets both
       sticky bits on the same ``clk`` edge, but they pass separate
       synchronizers, so a ``ring_clk`` edge between their arrivals shows
       the failed-burst reading for a dropped beat for one ring cycle. The
       sign-off does not judge reconvergence, the bench cannot show it,
       and a metal-only fix cannot add a qualified crossing.
     - The Interface Specification states that bits 2 and 3 agree within
       three ring cycles of a change, and that software reads ``STATUS``
       twice before it tells a dropped beat from a failed burst. The
       Integration Notes (section 14.1) give the reading of both bits.
     - The statement in the Interface Specification (section 6.1), and a
       listed weakness in the README (Status)

10. Release 1.6 review
======================

Release 1.6 (Specification, section 18) was reviewed after the fix stage's
first trial, against the requirements, the RTL patch, the edit list, the fix
record and reports of the trial, the sign-off configuration and the
documents. Cases were worked through by reading, the layouts' netlists and
DEFs were compared pin by pin, and release 1.5's and release 1.6's RTL were
simulated side by side over 8 seeds of 12 core resets at random phases in
mid-traffic, with commits pending across some resets and ``STATUS`` reads.

The review found the following sound. In release 1.6 the four port outputs
are low at the fourth edge and every later one, and in the side-by-side
runs release 1.5 took 2 to 8 handshakes a run at or after the fourth edge
and release 1.6 none. Outside the window between the third and fourth
edges no output, ring word or descriptor count differed. A transfer at the
third edge, and the early fall of a port flop, leave nothing past the
reset at the fourth edge: the FIFO pointers, stickies, commit state and
valid bits all clear there, and the data flops that still load at the
fourth edge sit behind cleared valid bits. On ``rst_n`` rising the ports
rise at the same edge as in release 1.5, since the units' resets hold them
until the units leave reset. The synchronizer's QN net carries
``port_rst``, each AND gives the old next value with ``core_reset_n``, the
address flop's old next value is taken after its hold buffers, every other
spare pin stays on its tie, and no scan input, scan enable or chain moved.
Transitions, capacitances and hold at FF on the changed nets are within
their limits, and the extra load on the synchronizer's QN costs the reset
fan-out under 10 ps of setup.

Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Finding
     - Fix
     - Cover
   * - P1
     - The release's bench patch was not yet in the tree, so its copy of
       the sources, and with it the synthesis, the proofs and the
       sign-off, could not be made from a clean checkout, and the bench
       demonstration on release 1.5 named no expected failure.
     - The bench patch (eco/tb_port_reset.patch) was added, and the
       demonstration expects the core reset run to fail on the ports at
       the fourth edge.
     - CI's release 1.6 steps, ``make port-bench-release15``
   * - P2
     - No test judged the edge at which the port flops clear. The bench
       judged the ports on the falling edge after the fourth rising edge,
       which release 1.5 passes. The proofs check the netlist against the
       RTL, not the RTL against the rule, so an RTL and edit that both
       left ``axi_rready`` on its unit's reset would pass every check.
     - The bench judges the four outputs as the fourth and every later
       edge samples them while ``rst_n`` is low, and counts handshakes
       there, with a descriptor offered from the third edge, a beat
       offered and a bin waiting.
     - The bench on release 1.6's RTL and netlists in the sign-off, and on
       release 1.5's RTL, where it must fail
   * - P3
     - The sign-off's frozen layers held M7 and V6, which the trial
       changed, and the goal on nets routed again was release 1.5's 26.
     - The frozen layers are the power layers alone, and the goal is the
       trial's 24.
     - The sign-off's frozen and goals checks
   * - P4
     - Release 1.6 read release 1.5's ``ID``, so software and the reset
       controller could not tell whether a part carries the fault, and
       several statements of ``STATUS`` bit 3 named release 1.5 alone.
     - Release 1.6 reads revision 0x04, moved in metal between tie cells,
       and the statements name releases 1.5 and 1.6.
     - The bench's ``ID`` read, the tie-cell check, and the proof of the
       fix's netlist
   * - P5
     - The Integration Notes told integrators of releases 1.0 to 1.5 to
       reset the NoC port with ``rst_n``, while the next paragraph allows
       reset or drain, and implied that release 1.6 loses no transfer.
     - Section 5 says that transfers at the first three edges are lost,
       and that the reset or drain of the NoC port covers an address taken
       at them. The releases that carry the fault are withdrawn (Release
       Notes), and the notes give no advice for them.
     - Integration Notes, section 5
   * - P6
     - Specification section 18 gave a wire length of about 150 um where
       the layout has 128 um, named no run, and had no verification or
       results.
     - The figures are the layout's and the trial's, and sections 18.7 and
       18.8 give the verification and the results with their run.
     - Specification, section 18, and the release's run record
   * - P7
     - Edges counted at the pins differ from edges at the synchronizer:
       the clock's insertion delay is longer than the reset's path to the
       first stage, so a reset that falls shortly after a clock edge at
       the pins is sampled by that edge. "Fall at the third edge" then
       holds only as counted at the synchronizer.
     - The documents count edges from the first edge that samples the
       reset low at the synchronizer's first stage.
     - Interface Specification, section 7
   * - P8
     - A comment said CI runs the tied RTL proof alone, while CI runs both
       jobs.
     - The comment says that CI runs both, since no other CI step proves
       release 1.5's synthesized netlist equal to its RTL.
     - The make file of the tools

11. Release 1.7
===============

Release 1.7 (Specification, section 19) applies release 1.6's RTL change to
release 1.2's RTL and lays the grade out anew with release 1.2's stages,
settings and constraints. It changes nothing in the architecture beyond
what section 10 covers, so no review of its own was made. The findings of
section 10 that concern the RTL and the bench apply to it with covers of
its own, listed below. P3 and P8 concern the metal fix of release 1.6 and
do not apply, and P5, P6 and P7 are met by the same documents.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - ID
     - Applied to release 1.7
     - Cover
   * - P1
     - The bench patch (eco/tb_port_reset_1067.patch) is in the tree, and
       the demonstration on release 1.2's RTL expects the core reset run
       to fail on the ports at the fourth edge.
     - CI's release 1.7 steps, ``make port1067-bench-release12``
   * - P2
     - The bench judges the four outputs as the fourth and every later
       edge samples them while ``rst_n`` is low, at the grade's period.
     - The bench on release 1.7's RTL and netlists in the sign-off, and on
       release 1.2's RTL, where it must fail
   * - P4
     - Release 1.7 reads revision 0x05, so that software and the reset
       controller can tell it from release 1.2.
     - The bench's ``ID`` read, and the proof of the RTL with the port
       clear tied and revision 0x02 against release 1.2's
