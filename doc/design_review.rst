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
     - ``test=reset_ring`` (each cycle of the handshake), ``test=reset_both``,
       ``test=ring`` (writes while pending), and the four-state reset
       simulation ``make check-xprop``, which found that a 32-cycle core reset
       was too short when both resets start together (run 04)

2. Weaknesses found later
=========================

The weaknesses below were found by the model, the runs or the mutant draws
after the plan was fixed. They stay open, and the README lists them.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - ID
     - Weakness
     - Status
   * - W1
     - The sustained workload holds 28 ROIs of 48 whose reach spans three
       tiles across or down, although the requirements say that upstream
       level assignment keeps every footprint inside a 2x2-tile window. Their
       windows move during a pass, which costs tile refetches.
     - The workload was fixed before the first throughput run and is kept as
       it is. The engine pools such ROIs correctly (``test=angles``).
   * - W2
     - Bank time bounds the workload at about 1.44 samples per cycle even with
       every tile fetched once (section 8.4), below the target of 1.6.
     - Open. The measured figure is 0.499 (run 06). Reaching 1.6 needs more
       bank bandwidth than eight single-port 256x64 banks give.
   * - W3
     - Five of thirty drawn mutants survive the bench. Three change only speed
       or power, one needs a read within cycles of a tile's last write, and
       one a pair of quads one row bit apart in a bank word.
     - Open, listed in signoff/pending.

