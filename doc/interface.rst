.. ============================================================================
   interface.rst : ports, registers and ordering rules of rroi
   ============================================================================

===================================
kinnow-rroi Interface Specification
===================================

1. Ports
========

The block ``rroi`` has the ports below. All outputs are driven by flip-flops
and all inputs go first to a flip-flop or register slice. No timing path
runs from an input port to an output port. The external delay is the maximum
budget outside the block, and the minimum is 0. Each port is timed with a
BUFx4 driver of the kit and a 5 fF load.

====================  ====  =====  ============  =========  ==========================================
Port                  Dir   Width  Clock         External   Function
====================  ====  =====  ============  =========  ==========================================
``clk``               in    1                               core clock, 937.5 MHz
``rst_n``             in    1      asynchronous             core and AXI4 reset, active low
``ring_clk``          in    1                               ring clock, 100 MHz
``ring_rst_n``        in    1      asynchronous             ring reset, active low
``roi_valid``         in    1      ``clk``       380 ps     descriptor valid
``roi_ready``         out   1      ``clk``       380 ps     descriptor ready
``roi_data``          in    128    ``clk``       380 ps     descriptor (section 2)
``axi_arvalid``       out   1      ``clk``       470 ps     read address valid
``axi_arready``       in    1      ``clk``       470 ps     read address ready
``axi_araddr``        out   40     ``clk``       470 ps     tile address
``axi_arlen``         out   8      ``clk``       470 ps     63
``axi_arsize``        out   3      ``clk``       470 ps     5 (32 bytes)
``axi_arburst``       out   2      ``clk``       470 ps     1 (INCR)
``axi_arid``          out   3      ``clk``       470 ps     destination slot
``axi_arcache``       out   4      ``clk``       470 ps     0011 (normal, non-cacheable, bufferable)
``axi_arprot``        out   3      ``clk``       470 ps     000
``axi_rvalid``        in    1      ``clk``       470 ps     read data valid
``axi_rready``        out   1      ``clk``       470 ps     read data ready
``axi_rdata``         in    256    ``clk``       470 ps     four pixels of one tile row
``axi_rresp``         in    2      ``clk``       470 ps     response, non-zero is an error
``axi_rlast``         in    1      ``clk``       470 ps     last beat of a burst
``axi_rid``           in    3      ``clk``       470 ps     slot of the beat
``bin_tvalid``        out   1      ``clk``       420 ps     bin valid
``bin_tready``        in    1      ``clk``       420 ps     bin ready
``bin_tdata``         out   64     ``clk``       420 ps     eight INT8 channels
``bin_tuser``         out   31     ``clk``       420 ps     tag, group, bin index, error (section 4)
``bin_tlast``         out   1      ``clk``       420 ps     last bin of a pass
``ring_in_valid``     in    1      ``ring_clk``  4 ns       ring word valid
``ring_in_data``      in    48     ``ring_clk``  4 ns       ring word (section 5)
``ring_out_valid``    out   1      ``ring_clk``  4 ns       ring word valid
``ring_out_data``     out   48     ``ring_clk``  4 ns       ring word
``scan_en``           in    1      static                   0 in func, 1 in shift
``scan_in``           in    32     see below     4 ns       chain inputs, shift mode
``scan_out``          out   32     see below     4 ns       chain outputs, shift mode
====================  ====  =====  ============  =========  ==========================================

Scan bit 0 belongs to the ``ring_clk`` chain and bits 1 to 31 to ``clk``
chains. Their delays apply in the shift mode, where both clocks run at 10 ns.
In the functional mode the scan ports are held to 380 ps, and ``scan_out``
follows the last flip-flop of each chain and carries no meaning. Each path
from ``rst_n`` or ``ring_rst_n`` to its synchronizer is bounded to 1.0 ns.

2. ROI descriptor
=================

A descriptor is transferred on a rising ``clk`` edge with ``roi_valid`` and
``roi_ready`` both high. Once ``roi_valid`` is high, ``roi_data`` must stay
unchanged and ``roi_valid`` high until the transfer. The fields of ``roi_data``
are listed below.

=========  ==========  ===================================================
Bits       Field       Format
=========  ==========  ===================================================
15:0       ``cx``      centre x, unsigned Q10.6 pixels
31:16      ``cy``      centre y, unsigned Q10.6 pixels
47:32      ``w``       width along the ROI's u axis, unsigned Q10.6
63:48      ``h``       height along the v axis, unsigned Q10.6
72:64      ``a``       angle, 2 pi a/512, turning u from +x toward +y
79:73                  reserved, ignored
95:80      ``tag``     copied to ``bin_tuser[15:0]``
127:96                 reserved, ignored
=========  ==========  ===================================================

Any value of the fields is legal. An ROI whose samples fall outside the map
yields zero bins, and one that reaches beyond its first 2x2-tile window is
pooled in full (Specification, section 4.4). ``roi_ready`` is high only when the
core is out of reset, a map has been applied, no commit is being served and the
intake has room.

3. AXI4 read master
===================

The block reads one feature-map tile per burst and has no write channels. The
constant fields are given in section 1. ``axi_araddr`` is the tile address of
the Specification, section 3.1. Its bits 10:0 are zero, and no burst crosses a
4-KiB boundary. ``axi_arid`` is the destination slot. Up to eight
bursts are outstanding, at most one for each ID, and an ID is reused only after
the last beat of its previous burst. ``axi_arvalid`` stays high with its
fields unchanged until ``axi_arready`` is high.

Read data of bursts with different IDs may interleave in any order, and each
beat is steered by ``axi_rid`` alone. Beats of one ID arrive in order, and the
slave asserts ``axi_rlast`` on beat 63. Beat k carries row k >> 2 of the tile
and pixels 4*(k & 3) to 4*(k & 3) + 3, pixel m in ``axi_rdata[64m+63:64m]``.
``axi_rready`` comes from a flip-flop and is high only while each bank's fill
buffer can take another beat.

A response other than OKAY on any beat marks the whole tile as errored. Its
pixels read as zero, each bin that uses one of them carries the error flag,
and STATUS bit 2 is set (Specification, section 5.4). The burst is still taken
to its last beat. The block counts the beats of each ID itself and ends a
burst after beat 63. A burst whose ``axi_rlast`` disagrees with that count
(high before beat 63 or low on beat 63) is taken as errored in the same way.

A burst is outstanding on its ID until its 64th beat has been taken. It
becomes outstanding inside the block a few cycles before ``axi_arvalid`` rises
for it, from the cycle after the fetch unit accepts the request (Specification,
section 3.2), so every beat that follows the address handshake is in time. A
beat taken on an ID with no burst outstanding is dropped. It changes no tile
and no bin, and it sets STATUS bit 2. In releases 1.5 and 1.6 it also sets
STATUS bit 3, which nothing else sets (section 6.1). ``axi_rready`` follows the same rule
for it as for any other beat, so such a beat never stalls the channel. A beat
after beat 63 of a burst, such as the extra beat of a burst whose
``axi_rlast`` was low on beat 63, is dropped in the same way, and the next
burst on that ID is counted from its first beat. Release 1.0 counted such
beats into the slot of their ID instead. A ready tile could then change with
no error shown, and the extra count shifted the next burst on that ID.

The slave must still return no beat for an ID that has no burst outstanding.
The drop keeps the resident tiles safe from such a beat, but it is not part
of normal operation. Because a burst is outstanding before its address is
seen at the port, a test of the drop must send its beat while no fetch on
that ID can be pending.

``rst_n`` is the reset of this interface. The slave and the interconnect port
must be reset with it, or drained before ``rst_n`` rises, so that no beat of a
burst requested before the reset arrives after it. The drop does not cover
that case. A commit pending across a core reset is served about 10 cycles
after ``rst_n`` rises, the ROI port opens about 30 cycles later, and the first
tile miss fetches into slot 0 on ID 0 again. The 64 beats of an ID 0 burst
lost with the core state (for example one whose address was taken at the
first edges of the reset, section 7) would then arrive while ID 0 is
outstanding once more. They would fill slot 0, which becomes ready with the
old tile and sets no error flag, and the beats of the new burst would be
dropped.

4. Pooled bin stream
====================

Each transfer on the AXI4-Stream carries one bin of one pass. ``bin_tdata``
holds channel c as INT8 in bits 8c+7:8c, and ``bin_tuser`` holds the fields
below.

=========  ======================================================
Bits       Field
=========  ======================================================
15:0       ROI tag from the descriptor
23:16      channel group, 0 to groups - 1
29:24      bin index ``7*by + bx``, 0 to 48
30         error flag of the bin
=========  ======================================================

``bin_tlast`` is high on bin 48, the last bin of each pass. The 49 bins of a
pass leave one after another in index order. Passes leave in the order in which
the queue hands them out, which groups ROIs of one window and may differ from
the order of acceptance (Specification, section 6.2). ``bin_tvalid`` comes from
a flip-flop, and ``bin_tdata``, ``bin_tuser`` and ``bin_tlast`` stay unchanged
until the transfer. ``bin_tready`` may stay low for any time, and the engine
stops granting samples while its output FIFO is almost full.

5. Register ring
================

5.1 Ring word
-------------

The ring carries 48-bit words with no back-pressure. The fields of a word are
listed below.

=========  ==========  ===============================================================
Bits       Field       Values
=========  ==========  ===============================================================
47:46      command     00 write, 01 read request, 10 read response, 11 reserved
45:40      hop         stations still to pass before the addressed one
39:32      address     register address
31:0       data        write data, or the register value in a response
=========  ==========  ===============================================================

5.2 Station
-----------

A word on ``ring_in_*`` in ring cycle n leaves on ``ring_out_*`` in cycle n+2,
one cycle after the station registers it. The station acts on each word as
follows:

==========================  ==========  ============================================================
Command                     Hop         Action
==========================  ==========  ============================================================
write                       0           applied to the register and consumed, ``ring_out_valid``
                                        low in its slot
read request                0           replaced by a read response with hop 0, the same address
                                        and the register value
write or read request       not 0       forwarded with hop - 1
read response, reserved     any         forwarded unchanged
==========================  ==========  ============================================================

The first station after the ring master is reached with hop 0, the second with
hop 1, and so on. Every word takes the same time through a station, and read
responses therefore return in the order of their requests.

6. Registers and commit
=======================

6.1 Register map
----------------

The registers sit in the ring domain. The map and its reset behaviour are
listed below. Bits not named read as 0 and ignore writes. Other addresses read
as 0 and ignore writes.

=====  ============  ======  ==========================================  ==================================
Addr   Name          Access  Bits                                        Reset
=====  ============  ======  ==========================================  ==================================
0x00   ``MAP_SIZE``  RW      [9:0] W - 1, [25:16] H - 1                  none, unknown at power-up
0x01   ``BASE_LO``   RW      [31:11] base[31:11], [10:0] read 0          none, unknown at power-up
0x02   ``BASE_HI``   RW      [7:0] base[39:32]                           none, unknown at power-up
0x03   ``GROUPS``    RW      [7:0] groups - 1                            none, unknown at power-up
0x04   ``COMMIT``    W, R    write [0] = 1 requests a commit,            pending 0 after ``ring_rst_n``
                             read [0] commit pending
0x05   ``STATUS``    R       [0] commit pending, [1] map applied,        [0] 0 after ``ring_rst_n``,
                             [2] read error seen (sticky),               [1] to [3] 0 after ``rst_n``
                             [3] dropped beat seen (sticky, releases     and kept by ``ring_rst_n``
                             1.5 and 1.6, read as 0 before)
0x06   ``ID``        R       0x524F4905 in release 1.7, 0x524F4904       constant
                             in release 1.6, 0x524F4903 in release 1.5,
                             0x524F4902 in releases 1.1 to 1.4,
                             0x524F4901 in release 1.0
=====  ============  ======  ==========================================  ==================================

Registers 0x00 to 0x03 are the held configuration. Neither reset changes them,
so all four must be written after power-up. STATUS bits 1 to 3 are core flags,
each seen through a two-flop synchronizer of its own, and a read shows a change
two to three ring cycles after the core makes it. ``ring_rst_n`` alone leaves
them as they are. The low byte of ``ID`` is the revision, 0x01 for release
1.0, 0x02 for releases 1.1 to 1.4, 0x03 for release 1.5, 0x04 for release
1.6 and 0x05 for release 1.7.

Bit 2 is set by an error response, by a burst whose ``axi_rlast`` disagrees
with the beat count and by a dropped beat (section 3). The core sets bit 2 two
``clk`` cycles after it takes the beat that shows an error response or an
``axi_rlast`` that disagrees with the count, whatever follows in the burst. It
sets bit 2 one ``clk`` cycle after it takes a dropped beat. In releases 1.5
and 1.6, bit 3 is set by a dropped beat and by nothing else, so a dropped beat sets
both bits in the core on the same ``clk`` edge. Both bits are sticky and are
cleared by an applied commit and by ``rst_n``. When a bit is set in the same
cycle as a commit is applied, the set wins and the bit stays set. The core
reset clears both bits whatever else happens in that cycle.

Because bits 2 and 3 pass separate synchronizers, a ``ring_clk`` edge can
fall between their arrivals at the ring, and for one ring cycle after a
change a read can show one bit changed and the other not. A read in that
cycle can show bit 2 alone for a dropped beat, or bit 3 alone. The two bits
agree within three ring cycles of a change. Software therefore reads
``STATUS`` twice, the second time after the first read's response has
returned, and takes bits 2 and 3 from the second read before it tells a
dropped beat from a failed burst. Bit 3 set with bit 2 clear is never a
settled state.

Releases 1.2, 1.3 and 1.4 read as release 1.1 does, and so does release
1.7 but for its revision. In release 1.4 the bits
listed below are each driven by a tie cell of their own, which a metal-only
fix can move to the other tie or to new logic without new base masks.
Releases 1.5 and 1.6 are such fixes. Release 1.5 used ``STATUS`` bit 3 and
revision bit 0, and release 1.6 revision bits 0 to 2. Every other bit of
the map is fixed by the logic. The bits that remain on their own tie cells
in release 1.6 are ``STATUS`` bits 4 to 7 and revision bits 3 to 7.

============  =====  ========================  ==========================  ==========================
Register      Bits   Release 1.4               Release 1.5                 Release 1.6
============  =====  ========================  ==========================  ==========================
``ID``        [0]    0, on its own tie cell    1, moved in metal to a      0, back on its own tie
                                               spare tie-high cell         cell
``ID``        [1]    1, on its own tie cell    unchanged                   0, moved to a spare
                                                                           tie-low cell
``ID``        [2]    0, on its own tie cell    unchanged                   1, moved to a spare
                                                                           tie-high cell
``ID``        [7:3]  0, on own tie cells       unchanged                   unchanged, free for a
                                                                           later fix
``STATUS``    [3]    0, on its own tie cell    dropped beat seen, from a   unchanged
                                               synchronizer of spare
                                               flip-flops
``STATUS``    [7:4]  0, on own tie cells       unchanged                   unchanged, free for a
                                                                           later fix
============  =====  ========================  ==========================  ==========================

A new ``STATUS`` flag from the core domain needs two spare flip-flops as its
synchronizer in the ring domain (Specification, section 16). Bit 3 of release
1.5 is built in that way (Specification, section 17).

6.2 Commit
----------

A new map takes effect only through a commit, and each new map needs one,
even at an unchanged base address. The ring master commits as follows:

1. It writes ``MAP_SIZE``, ``BASE_LO``, ``BASE_HI`` and ``GROUPS``.
2. It writes ``COMMIT`` with bit 0 set.
3. It reads ``COMMIT`` or ``STATUS`` until the pending bit is 0.
4. STATUS bit 1 then tells whether the map is applied.

A commit is pending from the ``COMMIT`` write until the ring has seen the
core's acknowledge fall, which is the end of the four-phase handshake. While it
is pending, writes to 0x00 to 0x03 are ignored and a further ``COMMIT`` write
has no effect. The configuration is thus stable for the core's copy. On seeing
the request the core stops accepting ROIs, finishes the accepted ROIs and
their fetches, then copies the configuration, frees all tile slots, sets the map
applied and raises its acknowledge. The ROI port reopens once the handshake
ends in the core. The time a commit takes therefore grows with the ROIs already
accepted.

7. Resets at the ports
======================

The ports behave as follows around each reset. Both clocks run throughout, and
the minimum lengths are those of the Specification, section 9.3. Edges are
counted from the first rising edge that samples the reset low at its
synchronizer's first stage. The clock's insertion delay is longer than the
reset's path from its pin to that stage, so a reset that falls shortly
after a clock edge at the pins can be sampled by that same edge.

===============================================  ===============================================================
Event                                            Ports
===============================================  ===============================================================
``rst_n`` falls                                  ``roi_ready``, ``axi_arvalid``, ``axi_rready`` and
                                                 ``bin_tvalid`` fall at the third ``clk`` rising edge, so the
                                                 fourth edge and every later one sees them low. Inputs of these
                                                 interfaces are ignored from the fourth edge on, and a transfer
                                                 at the first three edges is lost with the core state. This
                                                 holds for releases 1.6 and 1.7. The Release Notes name the
                                                 withdrawn releases that break it.
``rst_n`` low, ``STATUS`` read                   The core clears ``STATUS`` bits 1 and 2, and bit 3 in releases
                                                 1.5 and 1.6. A read shows them at 0 two to three ring cycles
                                                 later.
``rst_n`` rises                                  The four outputs stay low for at least two more cycles.
                                                 ``roi_ready`` rises only after a commit has been applied, so
                                                 a descriptor offered in the first cycle after the reset is
                                                 not taken.
``ring_rst_n`` low                               ``ring_out_valid`` is low and ring words are dropped. Words at
                                                 the first three ``ring_clk`` rising edges after ``ring_rst_n``
                                                 falls may still be handled, and words from the fourth edge on
                                                 are dropped. ``STATUS`` bits 1 and 2, and bit 3 in releases
                                                 1.5 and 1.6, keep their values, because their synchronizers
                                                 have no reset.
``ring_rst_n`` rises                             Words at the first three ``ring_clk`` rising edges after the
                                                 release are dropped, because the release passes a two-stage
                                                 synchronizer and a fan-out stage. Words from the fourth edge
                                                 on are handled.
===============================================  ===============================================================

A core reset alone leaves the ring working and its registers unchanged, and a
pending commit is served when the core is out of reset. After the reset no map
is applied, and the ring master commits again when STATUS bit 1 reads 0. No
beat of an earlier burst may arrive after the reset (section 3). If one does,
it is dropped when its ID has no burst outstanding, which sets STATUS bit 2
(and bit 3 in releases 1.5 and 1.6), and it is taken as a beat of the new
burst when its ID has been requested again. A ring reset alone leaves ROI,
AXI4 and stream traffic running with the applied map.

8. Latency and throughput
=========================

The latency of a bin is the number of ``clk`` cycles from the grant of its last
sample to the rising edge at which the bin is transferred with ``bin_tready``
high. It is measured on an ROI whose tiles are all resident and whose quads
do not conflict (angle 0, 14x14 pixels, which gives steps of one pixel), with
the engine idle before it and ``bin_tready`` held high. For an ROI accepted at
edge t0, the first grant falls at t0 + D_FRONT and the last sample of bin b at
t0 + D_FRONT + 2b + 1, where a grant falls on the edge that loads the bank
command registers. D_FRONT is 19 cycles: the descriptor is registered at t0,
the setup runs six cycles, the queue writes the entry and chooses the batch in
six more, the pass is offered at t0 + 13, and the sampler needs five cycles
to fill its two-bin window before the first grant.

Throughput is 196 samples per pass times the number of passes, divided by the
cycles from the first descriptor accepted to the last bin transferred, with
``bin_tready`` held high. The testbench prints both figures as below.

======================================  =========================================  ==============
Line                                    Meaning                                    Limit
======================================  =========================================  ==============
``FIGURE bin_latency_cycles N``         worst uncontended latency of the run       at most 14
``FIGURE samples_per_cycle X.XXX``      throughput of the workload run             at least 1.6
======================================  =========================================  ==============

9. Ordering where requests meet
===============================

The outcome wherever two requests meet on one address or resource is given
below. Where the order is free, the table says so.

=========================================  ====================================================================
Requests                                   Outcome
=========================================  ====================================================================
Two quads, one bank, same word             one read serves both
Two quads, one bank, different words       the older quad is granted and the later waits for a later cycle
Fill write and quad read, one bank         an urgent fill (8 cycles waiting, or a full buffer) goes first and
                                           the read waits, otherwise the read goes first and the fill takes
                                           a later cycle in which the bank is idle
Two fill writes, one bank                  in buffer order
Read of a tile still filling               not granted until all 64 beats are written into the banks
Two passes needing one tile                one fetch, and both read the same slot
Read data of different IDs                 free order, each beat steered by ``axi_rid``
Two read-address requests                  one at a time on the address channel, in the tracker's fetch order,
                                           up to eight outstanding, one for each ID
``axi_rlast`` against the beat count       the count wins, and a disagreeing burst is errored (section 3)
Beat on an ID with no burst outstanding    taken and dropped, STATUS bit 2 set (and bit 3 in releases 1.5 and
                                           1.6), no
                                           tile or bin changed (section 3). Release 1.0 counted it into the
                                           slot of its ID
Beat after beat 63 of a burst, same ID     dropped in the same way, and the next burst on the ID is counted
                                           from its first beat
Stale beat after ``rst_n``, ID reused      taken as a beat of the new burst, which the reset rule of
                                           section 3 excludes
Two bins completing                        in index order, at most one a cycle
Bins of different passes                   all bins of one pass leave before the next pass's
Commit against ROI traffic                 intake stops, accepted ROIs and fetches finish, then the map is
                                           applied and the port reopens. ROIs accepted before
                                           ``roi_ready`` falls use the old map and all their bins leave
                                           before any bin of a later ROI
STATUS set and applied commit, one cycle   the set wins, and bit 2 (and bit 3 in releases 1.5 and 1.6) stays
                                           set
``STATUS`` read as a change reaches it     bits 2 and 3 can disagree in that read for one ring cycle, and agree
                                           within three ring cycles (section 6.1)
Held-register write, commit pending        ignored
``COMMIT`` write, commit pending           no effect
Ring read, commit pending                  returns the held value, which cannot change
Ring words to one register                 applied in ring order, so a read request after a write returns the
                                           written value, unless the write was ignored
``rst_n`` against transfers                no port of the core accepts a transfer while the core is in reset
                                           (section 7). Descriptors, bursts and bins in flight are lost.
                                           Releases 1.6 and 1.7 keep this rule, and the Release Notes
                                           name the withdrawn releases that break it
``ring_rst_n`` against ring words          words are dropped and ``ring_out_valid`` is low
``ring_rst_n``, commit pending             a commit not yet copied by the core is dropped, one already copied
                                           stays applied. The master commits again
``rst_n``, commit pending                  served once the core is out of reset while the ring still
                                           requests it. Otherwise the handshake ends with no map applied
                                           (STATUS bit 1 reads 0) and the master commits again
``rst_n`` and ``ring_rst_n`` together      each acts as it does alone. Afterwards the held registers keep
                                           their values, no commit is pending and no map is applied
Later reads of an errored tile             read as zero with the error flag until the slot is replaced or
                                           invalidated
Descriptor against a full queue            ``roi_ready`` stays low until an entry leaves
=========================================  ====================================================================
