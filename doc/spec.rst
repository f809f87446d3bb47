.. ============================================================================
   spec.rst : specification and plan of the rotated ROI align engine
   ============================================================================

=========================
kinnow-rroi Specification
=========================

1. Design
=========

1.1 Overview
------------

kinnow-rroi is the rotated ROI align engine of a detection NPU. It takes ROI
descriptors from the NMS block, fetches the feature-map tiles that each ROI
covers over a 256-bit AXI4 read master, samples the ROI on a 7x7 bin grid with
2x2 bilinear samples per bin, and sends one pooled INT8 vector per bin and
channel group on a 64-bit AXI4-Stream. Map size, base address and channel-group
count are set over a daisy-chained register ring.

The block is one flat ASAP7 hard macro with the top module ``rroi``. It holds
about 52,000 placed standard cells and eight ``fakeram_256x64`` SRAMs. The core
clock ``clk`` runs at 937.5 MHz and the ring clock ``ring_clk`` at 100 MHz,
asynchronous to it. The NPU carries two instances, one per detection head.

At eight channels per bank word the engine grants two samples per cycle. One
ROI in one eight-channel group (a pass) then takes 98 cycles when no bank conflict
or tile miss stalls it. The ports, the descriptor, the stream and the registers
are specified in the Interface Specification.

1.2 Data flow
-------------

The data path runs from ROI intake through setup, the sorted queue, sample
generation and grant, bank read, crossbar, lanes and bin sums to the output.
Tile fetch runs beside it and writes the banks. The units are listed below in
data-flow order, one module each.

================  ====================  ==============================================================
Unit              Module                Function
================  ====================  ==============================================================
ROI intake        ``rroi_intake``       registers the descriptor, drops reserved fields
Setup             ``rroi_setup``        sine and cosine, step vectors, first sample, window origin
Sorted queue      ``rroi_queue``        12 set-up ROIs sorted by window, hands out passes
Sample generator  ``rroi_sampler``      walks bins and samples, forms quad addresses, masks, fractions
Tile tracker      ``rroi_tiles``        eight slot tags, fetch requests, window residency, pinning
Bank arbiter      ``rroi_arbiter``      one-cycle grant of two quads and of fill writes
Tile fetch        ``rroi_fetch``        AXI4 read master, per-bank fill buffers, beat counting
Feature banks     ``rroi_bank``         wrapper of one ``fakeram_256x64`` (eight instances)
Crossbar          ``rroi_crossbar``     steers 512 bank bits to 16 channel-sample lanes
Lanes             ``rroi_lane``         bilinear interpolation of one channel sample (16 instances)
Bin accumulator   ``rroi_binsum``       exact bin sum, round half to even, saturation
Output            ``rroi_out``          16-bin FIFO and AXI4-Stream master
Register ring     ``rroi_ring``         ring station, held configuration, commit crossing
Wrappers          ``rroi_clock_gate``,  kit clock gate and two-flop synchronizer
                  ``rroi_sync``
================  ====================  ==============================================================

The setup unit accepts a new ROI at least every 8 cycles. The queue, slot tags,
fill buffers and output FIFO are flip-flops, and the quarter-wave table is a
constant table in logic. No memory other than the eight banks is a macro.

1.3 Targets
-----------

The block is built to the targets below. The sign-off configuration holds the
same figures.

=====================================  ===============================================================
Item                                   Target
=====================================  ===============================================================
Core clock ``clk``                     937.5 MHz (1.0667 ns), uncertainty 28 ps setup, 8 ps hold
Ring clock ``ring_clk``                100 MHz, asynchronous, uncertainty 300 ps setup, 8 ps hold
Scan shift                             both clocks at 100 MHz
Corners                                setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF
Threshold voltage                      LVT unrestricted, SLVT at most 35% of cells
Size                                   about 52,000 placed cells, eight 256x64 SRAMs
Starting utilization                   46%
Routing layers                         signals M1 to M7, power on M8 and M9
Static IR drop                         at most 3% per rail, each SRAM at 3 mW
Latency, grant to port                 at most 14 cycles without contention
Throughput, sustained workload         at least 1.6 samples per cycle
=====================================  ===============================================================

The SRAM's Liberty view has a typical corner only. Its timing therefore carries
a 10% derate, and any timing or power figure that rests on it is an estimate.

1.4 Releases
------------

Release 1.0 (commit 95fbee4) is signed off and frozen. Release 1.1 changes the
handling of read beats that belong to no outstanding burst and the value of the
ID register, and nothing else. It is built as an ECO on the routed database of
release 1.0. Beats of outstanding bursts are handled as in release 1.0 and no
flip-flop is added, so the scan chains, the clock tree, the grant loop and
the cycle counts stay as they were. This specification describes release 1.1.
The differences from release 1.0 are listed below.

=======================================  =========================================  ==========================
Case                                     Release 1.0                                Release 1.1
=======================================  =========================================  ==========================
Beat on an ID with no burst outstanding  counted and written into the slot's bank   dropped, STATUS bit 2 set
                                         rows, and its 64th beat marks the slot     (section 3.2)
                                         received. A ready tile changes with no
                                         error shown.
Beat after the 64th beat of a burst      counted as the first beat of the next      dropped, STATUS bit 2 set
                                         burst on that ID, which shifts that        (section 3.2)
                                         burst's count
``ID`` register (ring address 0x06)      0x524F4901                                 0x524F4902
=======================================  =========================================  ==========================

The low byte of the ID register is the revision, so that software can tell the
two releases apart. The register map is given in the Interface Specification,
section 6.1.

Release 1.2 is speed grade 1067: release 1.1's RTL and testbench, unchanged,
re-implemented from synthesis at 1066.7 MHz (0.9375 ns) in the same outline
and pins, so that the NPU floorplan takes either part. Its function, cycle
counts and ID value are release 1.1's. Section 14 gives its clock, budgets,
levers and figures; the targets of section 1.3 otherwise hold for it, with
each SRAM at 3.42 mW and the start at most 48%.

Release 1.3 is release 1.1's block with each SRAM's clock gated by its bank
enable, built anew from synthesis at 937.5 MHz in the same outline and
pins. Its function, cycle counts and ID value are release 1.1's, and its
power at the workload is at most 58.0 mW. Section 15 gives the change, the
power budget and the figures.

Release 1.4 is release 1.3's block built anew with 62 groups of spare cells
and with the revision byte of ``ID`` and the reserved ``STATUS`` bits on
kept tie cells, so that a later function fix can be made in the metal and
via layers alone. Its function, cycle counts, read values and power limit
are release 1.3's. Section 16 gives the spares, the tie bits and the
figures.

Releases 1.5 and 1.6 are metal-only fixes, release 1.5 of release 1.4's
layout and release 1.6 of release 1.5's. Release 1.5 adds ``STATUS`` bit 3
for a dropped beat and reads revision 0x03 (section 17). Release 1.6 clears
the four port flops one edge before their units when ``rst_n`` falls, so
that no port takes a transfer while the logic behind it is in reset, and
reads revision 0x04 (section 18).

Release 1.7 is release 1.2 with the port flops cleared as in release 1.6,
laid out anew at 1066.7 MHz in the same outline and pins, and reads
revision 0x05 (section 19). Releases 1.6 and 1.7 are the offered parts at
937.5 MHz and 1066.7 MHz, and the Release Notes name the withdrawn
releases.

2. Number formats and arithmetic
================================

The model, the RTL and the testbench follow this section bit for bit. Each
variable below is the raw integer of its fixed-point field. ``>>>`` is an
arithmetic shift, which is a floor division.

2.1 Formats
-----------

The formats of the descriptor fields and of the internal values are listed
below.

=================================  ==========================  ======  ===============================
Value                              Format                      Bits    Range
=================================  ==========================  ======  ===============================
Centre ``cx``, ``cy``              unsigned Q10.6 pixels       16      0 to 1023.984
Size ``w``, ``h``                  unsigned Q10.6 pixels       16      0 to 1023.984
Angle ``a``                        binary angle, 2 pi a/512    9       0 to 511
Sine, cosine                       signed Q1.14                16      -16384 to 16384
Step length ``sw``, ``sh``         unsigned, 2^-12 pixel       19
Step vector ``ux uy vx vy``        signed, 2^-16 pixel         24
Sample position ``x``, ``y``       signed Q13.16               30
Fraction ``fx``, ``fy``            unsigned, 1/64 pixel        6       0 to 63
Pixel                              INT8, two's complement      8       -128 to 127
Sample value ``s``                 signed, 2^-12               20
Bin sum ``S``                      signed, 2^-14               22
Bin value                          INT8                        8       -128 to 127
=================================  ==========================  ======  ===============================

A positive angle turns the ROI's u axis from +x toward +y, with x to the right
and y down in map coordinates.

2.2 Sine table and decode
-------------------------

The quarter-wave table holds 128 entries ``T[k] = round(16384 sin(2 pi k/512))``
for k = 0 to 127. No entry is an exact half. Index 128 is decoded as exactly
16384 (1.0) and is not stored, because the cosine of the quadrant boundaries
needs it. With the quadrant ``q = a[8:7]`` and ``k = a[6:0]``, sine and cosine
are taken as follows.

===  ==============  ==============
q    sin             cos
===  ==============  ==============
0    ``T[k]``        ``T[128-k]``
1    ``T[128-k]``    ``-T[k]``
2    ``-T[k]``       ``-T[128-k]``
3    ``-T[128-k]``   ``T[k]``
===  ==============  ==============

2.3 Steps and first sample
--------------------------

The sample pitch is one fourteenth of the ROI size. The constant 4681/65536
stands for 1/14::

    sw  = (w * 4681) >> 10            sh  = (h * 4681) >> 10
    ux  = (sw * cos) >>> 10           uy  = (sw * sin) >>> 10
    vx  = (sh * (-sin)) >>> 10        vy  = (sh * cos) >>> 10
    p0x = (cx << 10) - ((13 * (ux + vx)) >>> 1)
    p0y = (cy << 10) - ((13 * (uy + vy)) >>> 1)

The first sample lies 6.5 steps back from the centre along both axes. The
14x14 samples thus sit at the quarter points of the 7x7 bins.

2.4 Sample positions and fractions
----------------------------------

Sample (i, j) has column i along u and row j along v, both 0 to 13. Its
position is exact in 30 bits::

    x = p0x + i*ux + j*vx             y = p0y + i*uy + j*vy
    X = x >>> 16    fx = x[15:10]     Y = y >>> 16    fy = y[15:10]

Bin (bx, by) has the index ``b = 7*by + bx`` (0 to 48). Its samples 0 to 3 are
(2bx, 2by), (2bx+1, 2by), (2bx, 2by+1) and (2bx+1, 2by+1).

2.5 Map edges and masks
-----------------------

The map is W pixels wide and H pixels high, each 1 to 1024. A sample is inside
when 0 <= X < W and 0 <= Y < H. An outside sample has the value 0 as a whole,
and nothing is read from the banks for it. An inside sample reads the quad
p00 = (X, Y), p10 = (X+1, Y), p01 = (X, Y+1) and p11 = (X+1, Y+1). Pixels p10
and p11 read as zero when X+1 = W, and p01 and p11 read as zero when Y+1 = H.
These single-pixel masks apply only to an inside sample's missing neighbour,
at the right and bottom edges, and take the place of the padding pixels that an
edge tile holds in memory.

2.6 Interpolation and bin value
-------------------------------

Each channel c of a sample is interpolated in two separable steps, columns
first. The result is exact::

    top    = p00*(64 - fx) + p10*fx
    bottom = p01*(64 - fx) + p11*fx
    s      = top*(64 - fy) + bottom*fy

The bin value is formed from the exact sum of its four samples, divided by
2^14 with rounding half to even, and saturated to INT8::

    S = s0 + s1 + s2 + s3
    q = S >>> 14        r = S & 16383
    q = q + 1  if r > 8192, or if r == 8192 and q is odd
    q = min(max(q, -128), 127)

That byte is channel c of the bin. Note that the mean of INT8 values lies in
the INT8 range, and the saturation therefore does not act on legal pixel data.
It is kept because the requirements call for it.

2.7 Error flag
--------------

The error flag of a bin is set when some inside sample of the bin has an
unmasked pixel in a tile whose fetch ended with an error response. Such a pixel
reads as zero. Outside samples and masked pixels do not set the flag.

3. Feature map, tiles and banks
===============================

3.1 Memory layout
-----------------

The feature map is stored as tiles of 16x16 pixels of one eight-channel group.
A tile is 2 KiB, with pixels in raster order and channel c in byte c of a
64-bit pixel word. Tiles are stored in raster order and groups one after
another from the base address, which is 2 KiB aligned. With ``TW = ceil(W/16)``
and ``TH = ceil(H/16)``, tile (TX, TY) of group g starts at::

    addr = base + ((g*TH + TY)*TW + TX) * 2048

3.2 Fetch
---------

A fetch is one AXI4 INCR burst of 64 beats of 32 bytes to the tile address, so
no burst crosses a 4-KiB boundary. The burst's ID is the destination slot.
Beat k holds row ``ly = k >> 2`` and pixels ``lx = 4*(k & 3) + m`` for m = 0 to
3, with pixel m in ``rdata[64m+63:64m]``. A tile with TX < 0, TY < 0, TX >= TW
or TY >= TH is not fetched, because only masked pixels or outside samples
could fall in it. An edge tile is fetched whole, and its padding pixels are
masked (section 2.5).

Beats are steered by ``axi_rid`` alone and counted for each ID. A burst is
outstanding on its ID from the cycle after the edge at which the fetch unit
accepts the tracker's request for that slot, until its 64th beat has been
taken. No legal beat can come earlier, because the burst's address handshake
follows that edge and its first beat follows the address handshake. Beats of
an outstanding burst are counted, written (section 3.4) and checked (section
5.4) as in release 1.0. The 64th beat ends the burst whatever its
``axi_rlast``.

A beat taken on an ID with no burst outstanding is dropped, whatever its
``axi_rresp`` and ``axi_rlast``. It is not counted, it is written to no bank,
and it marks no slot received or failed. It sets the sticky read-error bit
(STATUS bit 2), which an applied commit and ``rst_n`` clear (section 9.2). Where
the flag of a dropped beat and the apply of a commit fall in one cycle, the
flag wins and the bit stays set, as for an error response. The ``axi_rready`` rule of section 3.4 does not change,
so the read channel never stalls for such a beat. A beat that follows the 64th
beat of a burst on the same ID is dropped in the same way, for example the
extra beat of a burst whose ``axi_rlast`` was low on its 64th beat. That burst
is still failed (section 5.4), and the next burst on the ID is counted from its
first beat.

The fetch unit takes the outstanding state from the slot state that it already
keeps, so no flip-flop is added. A slot is busy from the accepting edge until
its fill is done, and received once its 64th beat has been counted, one edge
after that beat is taken. A beat is kept when its slot is busy and not
received, and the slot's 64th beat is not in the read slice in that cycle. A
beat taken in the cycle after the 64th is therefore already dropped.

The drop covers only IDs with no burst outstanding. A stale beat of an earlier
burst on an ID that has been requested again is taken as a beat of the new
burst, so the memory side must still be reset with ``rst_n`` or drained before
it rises (Interface Specification, section 3).

3.3 Bank map
------------

Pixel (X, Y) of the map, with ``lx = X & 15`` and ``ly = Y & 15``, lies in the
bank and word below. The slot is the tile's slot in the tracker::

    bank = {lx[1] ^ ly[1], ly[0], lx[0]}
    word = {slot[2:0], ly[3:1], lx[3:2]}

The map is one to one. Bank and word give back ly[3:1], lx[3:2], ly[0] and
lx[0], and lx[1] follows from bank[2] and ly[1]. Each bank holds 32 words of
each of the eight slots, and the eight 256-word banks hold the eight tiles with
no spare word.

The four pixels of a quad lie in four different banks. X and X+1 differ in bit
0, as do Y and Y+1, also across a tile boundary. The quad's pixels therefore
cover the four values of {ly[0], lx[0]} in bank bits 1 and 0.

Two quads one pixel apart along one axis share one column or row of pixels,
which lie in the same words, and their far pixels differ from the first quad's
in bit 1 of that axis, which moves them to the other half of the banks. They
do not conflict. Two quads one pixel apart on a diagonal do conflict, because
the far corner (X+2, Y+2) flips both lx[1] and ly[1] and so lands in the first
pixel's bank at another word. No map of eight banks avoids every diagonal
case. The grant loop handles the remaining conflicts (section 4).

3.4 Fill writes
---------------

A kept beat of row ly writes its four pixels m = 0 to 3 into the banks
``{m[1] ^ ly[1], ly[0], m[0]}``, at word ``{slot, ly[3:1], k[1:0]}``. These are
four different banks, all with bank[1] = ly[0]. Each bank has a fill
buffer of at least two entries. ``axi_rready`` is high only while each bank's
buffer can take one more entry after the beat held in the read slice is pushed,
because the banks that a beat uses depend on its ID. A fill write takes its bank
as set out in section 4.2. A slot becomes ready only when all 64 beats of its
burst have been written into the banks, not when they are buffered.

4. Grant loop
=============

4.1 Pairing rule
----------------

The sampler keeps a window of two bins (eight quads) of the current pass. In
each cycle the arbiter grants up to two quads:

* A is the oldest quad of the window not yet granted. It is granted when its
  tiles are ready and none of its banks is reserved by an urgent fill.
* B is the first later quad of the window not yet granted that is resident,
  uses no reserved bank and does not conflict with A.

Two quads conflict when some pixel class {ly[0], lx[0]} is read by both in one
bank at different words. Quads that read the same word share one read. B is
never the last quad still to be granted of the second bin. An outside sample
needs no bank and no tile and is granted like any other, with the value zero.
No quad is granted while the output FIFO reports that it is almost full
(section 7.1). Samples do not pair across passes.

Searching the whole two-bin window finds a partner where no pairing inside one
bin exists. A 22x22 ROI at 22.5 degrees has bins whose quads start at (4,4),
(5,4), (3,5) and (5,6). Rows conflict on bank 7, columns on bank 1 and diagonals
on bank 0. A pairing within the bin would take three cycles a bin (1.33
samples a cycle). With the two-bin window the spare quad pairs with a quad of
the next bin. The reference model gives the resulting rate for each case.

4.2 Bank arbitration
--------------------

Each bank serves one read or one write a cycle. In each cycle the banks are
assigned in this order:

1. A fill whose head entry has waited 8 or more cycles, or whose buffer is
   full, is urgent. It reserves its bank, and quads that need that bank wait.
2. Otherwise a granted read takes the bank.
3. Otherwise the head of the bank's fill buffer is written.

The arbiter registers the enable, write enable, address and write data of each
bank. These registers drive the SRAM pins over the whole next cycle, which keeps
the long wires to the macros outside the loop. The grant loop is one cycle by
design, because a two-cycle grant halves throughput. The sampler precomputes its next
state for each of the three outcomes (both quads, A alone, none).

4.3 Ordering guarantees
-----------------------

The pairing rule gives the following guarantees, which the model and the
testbench check:

* Samples are granted oldest first, except for the one partner B a cycle.
* Bins complete in index order, and at most one bin completes in a cycle.
* The oldest quad is granted as soon as its tiles are ready, no urgent fill
  holds its banks and the output FIFO has room.
* A fill becomes urgent after 8 cycles at the head of its buffer, and an urgent
  fill always takes its bank.
* All bins of a pass leave before any bin of the next pass.

4.4 Window and window movement
------------------------------

The window of an ROI is a 2x2 block of tiles. Its origin is taken from the four
corner samples (i, j in {0, 13}) as ``(Xmin >>> 4, Ymin >>> 4)`` in signed tile
coordinates. The tracker presents the window as four registered entries, one
per quadrant, each with a slot, a ready bit and an error bit. The residency
check is therefore a select by quadrant and not a tag search. A tile outside
the map is presented as ready with no slot.

At the start of a pass the sampler requests the pass's window. When quad A
needs a tile outside the presented window, the sampler stalls and requests a
window that takes A in, moving the origin on each axis only as far as A needs
and keeping it where A already fits. The pass goes on once the tiles that A
reads are ready (section 4.1), while the window's other tiles of the reach
are fetched. Any legal ROI is thus pooled, however far its bilinear reach
goes. An ROI whose reach fits the first window does not move it.

For example, an ROI at angle 0 centred at (21.9375, 16) and 20 pixels square
has its first window at tile columns 0 and 1. Its last sample column, at
x = 31.22, reads pixel column 32 in tile column 2. The window therefore moves to
origin column 1 for the last sample of each bin row and back to origin column 0
for the next row. A move waits for its tiles only when they are not resident.
The replacement rule of section 5.2 keeps the tiles of the current reach that
the window has left, so that moving back finds them resident.

5. Tile slots
=============

5.1 States
----------

Each of the eight slots is free, filling or ready, and a ready slot carries an
error bit. The tag of a slot is its tile's group and position (g, TX, TY). A
fetch moves a slot from free or ready to filling, and the last bank write of
its burst moves it to ready.

5.2 Pinning, fetch order and replacement
----------------------------------------

The reach of a pass runs from the tile of the smallest corner sample's floor
to the tile of one pixel past the largest corner sample's floor. The setup
records its span on each axis (one, two, or three or more tiles), and the
queue keeps it with the entry.

The tracker serves the three windows below, in this order. In each window
only the quadrants that the reach of its passes covers are fetched: for the
requested window and the next pass the reach of that pass, and for the later
window the reach of the batch's entries (section 6.2). The first two windows
pin every resident tile of their 2x2 window, whether their own pass reaches
it or not, so that a tile fetched for another ROI of the batch stays until
that ROI's pass. Tiles outside the map need no slot and count as held.

=====  ===================  ===========================================================  ======
Order  Window               Source                                                       Pins
=====  ===================  ===========================================================  ======
1      requested window     the window that the current pass has requested               yes
2      next pass            the window of the next pass, reported by the queue           yes
3      later window         the running batch's window in its next group, or, in the     no
                            batch's last group, the committed next batch's window in
                            group 0 (section 6.2)
=====  ===================  ===========================================================  ======

For two channel groups, a batch of window W followed by a batch of window V
therefore presents the windows below.

==================  ============  ==================  ============
Passes running      Requested     Next pass           Later window
==================  ============  ==================  ============
W in group 0        W, g0         W, g0 or W, g1      W, g1
W in group 1        W, g1         W, g1 or V, g0      V, g0
==================  ============  ==================  ============

The missing tiles are fetched in window order, one request every two cycles.
Each ready slot falls in one class, that of the first of the following that
holds: pinned by the requested window, inside the current reach, pinned by
the next pass, needed by the later window, needed by none. A miss of the
requested window takes a free slot, else a slot needed by none, else one
needed by the later window, else one pinned by the next pass, else one of the
current reach. A miss of the next pass takes a free slot, else one needed by
none, else one needed by the later window. A miss of the later window takes
only a free slot or one needed by none. Within a class the least recently
used slot is taken, and a slot counts as used in each cycle that the first
two windows pin it. No miss takes a slot of the requested window or a
filling slot, so a burst ID is reused only after the last beat of its
previous burst.

A slot is spare when it is free, or ready with no pin and outside the current
reach. A tile is held when a slot holds it, ready or filling. Tiles of the
next pass and of the later window are fetched only while the spare slots
outnumber the tiles of the current reach that are not yet held. Tiles of the later window need two more conditions: the current pass
and every ROI of the running batch reach at most two tiles on each axis, and
the spare slots outnumber the tiles that the current reach and the next pass
still lack. A fill for the next pass or the later window is therefore never
the only place left for the current or the next pass. A tile that two windows need is fetched once and
read by both.

5.3 Invalidation
----------------

An applied commit frees all slots. A commit is applied only when no fetch or
fill is in flight (section 9.2), and no slot is then filling. A core reset
frees all slots as well.

5.4 Error outcome
-----------------

A read response other than OKAY on any beat of a burst marks the slot ready
with its error bit set, once the last beat has been written. All pixels of
that slot read as zero, the error flag is set on each bin that used one of its
unmasked pixels (section 2.7), and the sticky error bit of the status register
is set. A burst whose ``axi_rlast`` is high before its 64th beat or low on it
is failed in the same way. The slot keeps its tag and is used like any ready
slot until it is replaced or invalidated.

A dropped beat (section 3.2) sets the sticky error bit as well, but it marks no
slot and sets no bin's error flag.

5.5 Model check
---------------

The slot protocol and the grant pipeline are model-checked in Murphi before
their RTL. The model ``slot_messages`` holds the queue's batches and passes,
the tracker's three windows, fetch, fill buffer and memory, and treats any
message that a state does not expect as an error. The model
``grant_pipeline`` steps the grant loop and the fill path cycle by cycle, with
the tracker's tables and only the stalls and bypasses stated here. Both check
that a slot and a burst ID have one owner, that a read returns the tile of its
slot, the order of beats and fills, and freedom from deadlock.
``slot_messages`` also checks that a fetch for the next pass or the later
window never takes the room that the current reach or the next pass needs,
and the waiting bound of section 6.3.

The models run at the smallest size at which requests collide. In
``slot_messages`` a window is one tile and a slot stands for four, so the
requested window and the next pass fill the slots as in the design. A wide
ROI, whose reach spans three or more tiles on an axis, also reaches the other
window's tile of its group and moves its window between the two. The sizes,
state counts and run times on four threads are listed below.

=================  ======================================  ======================================
Item               ``slot_messages``                       ``grant_pipeline``
=================  ======================================  ======================================
Slots              2                                       2
Tiles              4 (2 windows in 2 groups)               3
Queue              3 entries, batches of up to 2           next pass named at each pass start
Waiting bound      an entry passed over once wins          not modelled
Burst              2 beats                                 2 beats, one per bank
Fill path          1 beat on the read channel,             2 banks, buffers 2 deep, urgent
                   1 buffer entry                          after 2 cycles
Pass               1 tile, or 2 for a wide ROI             3 quads
Map versions       2, one core reset per trace             1
States             3,063,796                               62,234
Run time           about 110 s                             about 30 s
=================  ======================================  ======================================

``make model`` runs both and then runs each once with one design rule
removed, which must produce that rule's counterexample. Neither model finds
an error in the rules stated here. The counterexamples are listed below with
the bench run that covers each.

=============================================  ============================================================  ==================
Rule removed                                   Counterexample                                                Bench run
=============================================  ============================================================  ==================
memory side reset with the core                an old beat arrives for a freed slot                          ``test=reset_core``
a filling slot is never replaced               a pass ends with a tile of its reach still filling, and the   ``test=memory``
                                               next miss reissues that slot's burst ID while it is open
ready only after the buffers drain             a slot is read before its last write                          ``test=memory``
a commit frees every slot                      the new map reads the old map's tile                          ``test=ring``
spare slots outnumber what the reach lacks     the next pass's fill takes the last slot that a wide pass's   ``test=angles``
                                               window move needs, and the move waits for that fill
later window held while the running batch      the next group's prefetch fills the slots that a wide ROI     ``test=angles``
has a wide ROI                                 of the same batch needs when its window moves
next batch held once it is committed           a late ROI of the running window displaces the committed      ``test=groups``
                                               batch, and the next pass finds only that batch's prefetch
an entry passed over 8 times wins the ranking  an ROI of another window is passed over without bound while   ``test=groups``
                                               late ROIs of the running window keep arriving
=============================================  ============================================================  ==================

Letting the later window take a slot that only the next pass pins gives no
counterexample, because the tiles that the three windows need never exceed
the eight slots. The rule is kept as a guard. The check on room covers fills
started for the next pass or the later window. A tile of the reach that a
pass leaves filling when it ends can still keep the following pass waiting
until its fill is done, which costs time but cannot deadlock.

The following had to be decided. Missing tiles are fetched strictly in window
order, so a miss that has no slot yet holds back the fetches of later
windows. The next batch is ranked once, when the running batch's last group
begins, and an ROI that arrives later in that group is ranked when the
batch's last pass is handed out. The next batch's members are fixed when the
running batch's last pass is handed out, and from then the look-ahead of the
next pass and the later window both name the new batch in group 0. An entry
leaves the queue when its last pass is handed out, and passed-over counts
advance when a batch is formed. A pass may end with tiles of its reach still
filling, because the reach is taken from the corners, and a wide pass may
move its window before its first read and back and forth within its reach.
The look-ahead of the next pass holds once it is announced, until the
current pass ends. A fill is done in the cycle its last write leaves its
buffer. No guard stops the replacement of a slot with a read still in the
bank command register, because the first write of a new tile comes at least
five cycles after its request, which the pipeline model checks. The sampler
compares the presented window's origin and group with its request before it
uses the entries.

``slot_messages`` leaves out the AR slice, the least recently used order
within a victim class (any slot of the best class may be taken), the key
order of section 6.1 (two windows have none), quadrants and the fetch rate.
``grant_pipeline`` leaves out conflicts between quads, the partner rule, the
output stall, commits and resets, the queue and the spare-slot conditions,
which ``slot_messages`` covers. In it the later window is any tile that
neither pass pins. Error responses are left out of both, because an error
only sets a flag that a ready slot carries and changes no transition. Their
path to the bins is covered by ``test=errors``. Both models treat a beat on an
ID with no burst outstanding as an error, as the interface forbids it, so the
drop of section 3.2 is covered by the testbench alone.

6. Queue order
==============

6.1 Window key
--------------

The queue holds 12 set-up ROIs. Each entry is keyed by its window origin, with
wx and wy clamped to 0 to 63, as ``key = 64*wy + wx``.

6.2 Batches
-----------

The queue hands out passes, one ROI in one channel group each. A batch is up
to 4 entries of one window, taken in arrival order. It runs group by group,
as (r0, g0), (r1, g0), and so on, then (r0, g1), so that each group's tiles
are fetched once for the batch and the next group's tiles are fetched while
the current group runs. An entry leaves the queue after its last group.

A batch starts when its first pass is handed out. An idle queue forms a batch
from the entries it holds in the cycle that the first entry arrives, so the
first ROI after an idle period runs alone. The next batch is chosen
while the current one runs. Once the batch has started and every pass of its
earlier groups has been handed out, the queue ranks the entries outside the
batch and commits the window of the first. With one channel group this is
the cycle after the batch starts. The ranking
takes an entry passed over 8 times first (section 6.3), then an entry of the
running batch's window, then the smallest key at or after the running
batch's key, wrapping to the smallest key overall, with the oldest entry
first among equals. Windows are compared by their signed origin, so that
two origins with one clamped key are two windows. The committed window goes
to the tile tracker as the later window and does not change. Its quadrants
are those that the reach of its entries in the queue at the commit covers,
the first four in arrival order. When the running batch's last pass has
been handed out, the next batch takes up to 4 entries of the committed
window in arrival order, including entries that arrived after the commit.
When the committed window is another window, an ROI of the running batch's
window that arrives after the commit waits for its window's next visit,
because the tiles of the committed window may already be filling. When the
committed window is the running batch's own window, such an ROI joins the
next batch by the rule above. If no entry lay outside the batch when its
last group began, the next batch is chosen by the same ranking once the
batch ends.

The later window sent to the tracker is the batch's window in the next group
while the batch has one, else the window committed during this batch in
group 0, else none. It is withheld while any ROI of the running batch
reaches three or more tiles on an axis.

6.3 Waiting bound and largest batch
-----------------------------------

Each entry counts the batches started without it. An entry passed over 8
times wins the next ranking, alone or with the entries of its window, oldest
first. A count changes only when a batch starts, and the commit that follows
sees it, so committing one batch ahead does not lengthen the wait. Every
entry older than a waiting entry has been passed over at least as often and
goes first. At most 8 + 11 = 19 batches therefore start ahead of an accepted
ROI. The largest batch is 4 ROIs, which is 4G passes for G channel groups.
An ROI thus waits at most 76G passes before its batch starts.

7. Output and latency
=====================

7.1 Output stream
-----------------

Each completed bin is rounded, saturated and written with its tag, group, bin
index, error flag and last flag into a 16-entry output FIFO, which drives the
AXI4-Stream from registers. Bins leave in index order within a pass and passes
leave in the order the queue hands them out, which is not the acceptance order.
The FIFO reports almost full when 8 or more entries are taken, and grants stop
then. At most 6 bins can be in the pipeline behind a stopped grant, and the 8
free entries take them.

7.2 Pipeline
------------

The stages from the grant are listed below. The grant is decided in cycle G,
and stage Cn holds its data in cycle G+n.

=========  ================================================================
Stage      Work
=========  ================================================================
G          arbiter decision, registered into the bank command registers
C1         bank command registers drive the SRAM pins
C2         SRAM read data registered near the crossbar
C3         crossbar select into the lane input registers
C4         column step
C5         row step
C6         bin sum
C7         rounding half to even
C8         output register, loaded directly while the FIFO is empty
G+9        ``bin_tvalid`` high at the port
=========  ================================================================

A bin is therefore at the port 9 cycles after the grant of its last sample,
against the limit of 14 and the plan's 11. The workload run measures 9 (run 03
in runs/). Saturation needs no logic: four samples of INT8 pixels sum to at
most 127 x 2^14 and at least -128 x 2^14, so the rounded value never leaves
the INT8 range. The latency
definition and the figure that the testbench prints are given in the Interface
Specification, section 8.

8. Throughput
=============

8.1 Bank time
-------------

A granted quad reads at most four bank words, and a pass at most 784 bank words
in 98 cycles. At the target of 1.6 samples per cycle a pass has 122.5
cycles, or 980 bank cycles. That leaves at least 196 bank cycles for fill
writes, while a new tile needs 256 (32 in each bank). A pass can therefore
bring in about 0.77 new tile without a stall when each read pair uses all
eight banks, and more where quads share words or samples fall outside the map.

8.2 AXI budget
--------------

The read port brings one tile in 64 cycles at one beat a cycle, which is about
1.9 tiles in a pass of 122.5 cycles. The bank time of section 8.1 is therefore
the tighter budget. Batches and group order (section 6.2) keep the new-tile
rate down, and the model computes both budgets for the workload.

8.3 Sustained workload
----------------------

The sustained workload is a dense aerial scene at the finest level. Its ROIs
are parked vehicles and moored boats, 6 to 11 to each occupied 2x2-tile
window. A proposal stage keeps about 1,000 ROIs an image after NMS, mostly on
the finest levels, and a 256x256 map holds 64 disjoint windows, so this is the
lean end of such scenes. The windows of the parking lot lie one tile apart, so
that neighbouring windows share tiles. Every footprint, the four corners of
the rotated rectangle, lies inside one 2x2-tile window whose origin is the
footprint's smallest tile on each axis, as the upstream level assignment
guarantees. A footprint can still leave its bilinear reach one pixel past the
window, and such ROIs stay in the set. The ROIs arrive sorted by window key,
each slipped back by at most eight places, which the 12-entry queue absorbs.
The workload is fixed here, with the model's prediction in section 8.4, before
its first run on the RTL, and it is not changed to meet the target. Its
parameters are listed below.

=========================  ==================================================================
Parameter                  Value
=========================  ==================================================================
Map                        216 x 136 pixels (14 x 9 tiles, last column and row partial),
                           2 channel groups
ROIs                       131, from 6 to 11 in each window and 8.2 on average
Windows                    16, given by origin (tile column, tile row). A parking lot of 10
                           at (2, 1) to (6, 1) and (2, 2) to (6, 2). A quay of 5 at (8, 7)
                           to (12, 7) along the bottom edge. A lone window at (10, 4).
ROI size                   length 8 to 24 pixels, breadth 5 to 13.7 pixels, drawn up to
                           the smaller of the length and 14 pixels
Angles                     drawn over all 512 codes, every multiple of 32 (22.5 degrees)
                           included, 118 codes in all
Reach past the window      2 ROIs
Arrival order              window key (64*wy + wx) of the footprint, raster of centres
                           within a window, each ROI slipped back by up to 8 places
Memory                     100 cycles from AR handshake to the first beat, then one beat a
                           cycle, bursts returned in AR order
Output                     ``bin_tready`` held high
Generator                  model/workload.py, linear-congruential sequence, seed 1
=========================  ==================================================================

The 131 ROIs make 262 passes and about 33,000 cycles, so that the first
fills and the drain at the end are about 1% of the figure, and every window
is visited in both groups. The generator writes the descriptors to
tests/cases/workload_rois.hex, the expected bins to workload_bins.hex and
the map size and group count to workload_map.hex. Each test memory, in the
testbench and the model alike, holds byte c of pixel (x, y) in group g as
``(x*7 + y*13 + c*29 + g*53 + ((x ^ y) & 15)*3) & 255``, read as INT8. This
holds for padding pixels too, so that masking is tested. Throughput is defined
in the Interface Specification, section 8.

The first workload (48 ROIs of 8 to 28 pixels in clusters of four, raster
order of centres, 200 x 120 map) was the sustained workload up to run 08. It
was replaced because 28 of its 48 footprints lie outside every 2x2-tile
window, which the input contract excludes, and its clusters need 1.71 new
tiles a pass, so that it measured a stress case and not the sorted-ROI
stream. It stays as the stress run ``test=reach`` (tests/cases/reach_*.hex),
which reports ``FIGURE reach_samples_per_cycle`` and has no target.

8.4 Figures
-----------

The cycle model model/throughput.py follows the RTL register by register:
queue order, sampler and grant, tile tracker, fetch and fill buffers. On the
stress workload it gives 37,703 cycles and 0.499 samples per cycle, exactly
the RTL's figure. Its prediction for the sustained workload on the RTL of
run 08, made before that workload's first run on the RTL, is given below.

=========================  ==================
Figure                     Model prediction
=========================  ==================
Samples per cycle          1.541
Cycles                     33,318
Batches, mean size         41, 3.20 ROIs
Tile fetches               93 (76 distinct), 0.35 a pass
Window moves               4
=========================  ==================

The cycles split as below. Two samples are granted in 24,375 cycles, one
sample in 2,602 (2,441 of them where no partner is free of conflicts), and
none in the rest: 4,478 cycles wait for tiles, 1,586 change passes, 254
give the banks to urgent fills and 16 move the window.

The RTL of run 08 gave exactly the predicted 1.541. The tracker then gained
the later window and the committed next batch of sections 5.2 and 6.2, chosen
in the model against the other candidates and predicted there at 1.637
samples per cycle (31,370 cycles, 90 tile fetches of 76 distinct tiles, no
ROI deferred to a later visit). The RTL of run 11 gives the same cycle count.
The stress workload gives 0.501 samples per cycle (37,539 cycles) with it.

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

The two clock domains are listed below.

============  =========  ===============  ====================================================
Clock         Func       Shift            Domain
============  =========  ===============  ====================================================
``clk``       1.0667 ns  10 ns            all units but the ring station
``ring_clk``  10 ns      10 ns            ring station and the held configuration registers
============  =========  ===============  ====================================================

``clk`` is the LPDDR5X-7500 command clock, which also clocks the NPU memory
fabric. ``ring_clk`` is asynchronous to it in both modes.

9.2 Crossings
-------------

Configuration crosses to the core by a four-phase commit handshake. The ring
raises a request, which the core samples through ``rroi_sync``. The core
raises ``commit_hold``, which stops ROI intake, and waits until the engine is
idle: no ROI, pass, sample, fetch or fill is in flight, though the output FIFO
may still hold bins. In one cycle the core then copies the held registers,
derives TW and TH, frees all slots, marks the map applied, clears the sticky
error bit and raises an acknowledge. The ring samples the acknowledge through
a synchronizer and drops the request, and the core then drops the
acknowledge and ``commit_hold``. The copy is a qualified crossing, because the
held registers cannot be written while a commit is pending (Interface
Specification, section 6). The core copies only in a cycle in which it still
sees the request. If the request falls first, the core drops ``commit_hold``
without copying.

The map-applied and error bits cross back to the ring each through a separate
two-flop synchronizer. Each path between the domains, and each path from an
asynchronous reset input, is bounded to 1.0 ns, which is less than one core
period.

9.3 Resets
----------

``rst_n`` and ``ring_rst_n`` are active-low asynchronous inputs. Each is
synchronized in its own domain by two stages and then pipelined to the units.
All other flip-flops are reset synchronously, because the kit's scan flip-flops
have no asynchronous reset, and pure data behind a valid bit has no reset. Both
clocks must run during either reset. Each reset's minimum length covers its
pipeline and the other domain's synchronizer, so that the other domain sees
each handshake signal that the reset clears. When both resets start together,
the ring clears its commit request at the fourth ``ring_clk`` edge, and the
core must still be in reset when its synchronizer delivers that, which sets
the six ``ring_clk`` cycles of ``rst_n``. The effect of each reset alone is
given below.

================  ==========================  ==================================================================
Reset             Minimum low time            Effect
================  ==========================  ==================================================================
``rst_n``         8 ``clk`` cycles and 6      clears the core: queue, passes, slots (all free), fetch state,
                  ``ring_clk`` cycles, which  fill buffers, output FIFO, map applied, sticky error and the
                  is 64 ``clk`` cycles in     commit acknowledge. Bins in the FIFO are lost. It is also the
                  the func mode               reset of the AXI4 interface, and the memory side must be reset
                                              with it or drained before it rises. The ring keeps its
                                              registers, and a pending commit is served once the core is out
                                              of reset.
``ring_rst_n``    4 ``ring_clk`` cycles       clears the station and the ring side of the commit handshake.
                                              The held registers are unchanged. The core keeps its
                                              configuration and its traffic. A commit that the core has not
                                              copied is dropped, and one already copied stays applied.
================  ==========================  ==================================================================

While a domain is in reset its ports are quiet. ``roi_ready``,
``axi_arvalid``, ``axi_rready`` and ``bin_tvalid`` are cleared from the
synchronizer's output, one edge before the units behind them, so they fall
at the third ``clk`` rising edge after ``rst_n`` falls and are low at the
fourth, where the units enter reset. They stay low until at least two cycles
after ``rst_n`` rises, and ``roi_ready`` stays low until a commit is applied
after the reset. This holds for releases 1.6 and 1.7 (sections 18 and 19).
The withdrawn releases that clear the port flops with their units at the
fourth edge are named in the Release Notes (section 18.1).
``ring_out_valid`` is low and incoming ring words are dropped while the station
is in reset. The cycle counts seen at the ports are given in the Interface
Specification, section 7.

9.4 Modes
---------

The block has two timing modes. In ``func``, ``clk`` runs at 1.0667 ns,
``ring_clk`` at 10 ns and ``scan_en`` is held at 0. In ``shift``, both clocks
run at 10 ns and ``scan_en`` is held at 1.

9.5 Scan
--------

All flip-flops are scanned. There are 32 chains, each with a ``scan_in`` and a
``scan_out`` bit. Chain 0 holds the ``ring_clk`` flip-flops and chains 1 to 31
the ``clk`` flip-flops. Each chain has at most 600 flip-flops, which limits the
core domain to 18,600. The first synthesis gave about 13,850 core flip-flops,
more than the 13,800 that 23 core chains would take, so the port count was
raised from 24 to 32 before the RTL froze. Scan flip-flops are swapped in after the floorplan, and
the chains are stitched by location after the first global placement. Each
chain visits the clock gates in order of their centres and all flip-flops of
one gate before the next, because a scan link between two gated clocks needs
a hold delay cell and a link under one gate does not (run 12). No chain ends
on a synchronizer's first stage. The RTL ties ``scan_out`` low.

In run 14 the netlist has 14,344 registers. Chain 0 holds the 165
``ring_clk`` flip-flops, and chains 1 to 31 hold at most 458 each.

9.6 Clock gating
----------------

Each register group of 8 or more bits that loads under an enable (a pipeline
stage with a valid, a FIFO entry, a configuration register) is clocked through
``rroi_clock_gate``, which wraps the kit's integrated clock gate. Its test enable
is ``scan_en``, which opens the gates during shift. A gated register with a
synchronous reset includes the reset in its gate enable.

10. Floorplan
=============

10.1 Outline
------------

The outline is an L. Its bounding rectangle is 1.4 times as wide as it is high,
and its upper-right quarter is notched out for the NMS block. The area follows
from 46% utilization of the L-shaped core by standard cells after scan insertion
and the eight macros. The first estimate uses about 6,500 um2 of cells (52,000
cells) and 5,620 um2 of macros (eight of 16.72 x 42.0 um). The derivation is
given below.

=====================================  =========================================
Quantity                               Estimate
=====================================  =========================================
Cells and macros                       6,500 + 5,620 = 12,120 um2
L area at 46%                          12,120 / 0.46 = 26,350 um2
Bounding rectangle (4/3 of the L)      35,130 um2
Height, sqrt(35,130 / 1.4)             158.4 um
Width, 1.4 x height                    221.8 um
Notch (upper-right quarter)            110.9 x 79.2 um
Left leg                               110.9 um wide, 158.4 um high
Lower leg                              221.8 um wide, 79.2 um high
=====================================  =========================================

These figures were the estimate. The synthesized cells, counted at their
scan-flop size, take 9,226 um2, and the macros 5,618 um2. At 46% the L core is
32,249 um2, and the die is 248.886 x 177.660 um with the inner corner at
(124.470, 88.830). The outline is snapped to the placement grid (0.054 um sites in rows of
0.27 um). The notch is outside the block and holds no rows, straps or wires.

The outline was fixed at the RTL freeze (commit 3521602) and is kept since.
The later tracker change added about 1,800 cells (9,435 um2 of cells at the
first synthesis after it), so the same L core starts at 46.7%.

10.2 Pin edges
--------------

The interfaces are placed on the edges below, which face their partner blocks.

=================================  ============================================
Interface                          Edge
=================================  ============================================
ROI descriptors (``roi_``)         both inner edges of the notch
AXI4 read master (``axi_``)        south edge
Pooled bins (``bin_``)             east edge of the lower leg
Register ring (``ring_``)          west edge
Scan (``scan_``)                   west edge
``clk``, ``rst_n``                 inner corner of the notch
=================================  ============================================

10.3 Macros
-----------

The macros stand upright (42.0 um edge vertical) in two rows. Banks 0 to 3 form
a row across the left leg, above the level of the inner corner, and banks 4 to 7
a row along the lower leg, east of the corner. A row of four with 10 um between
macros is 96.9 um long and fits each 110.9 um leg. Each macro's pin edge faces
toward the inner corner, east in the left leg (orientation MY) and west in the
lower leg (orientation R0). The channels between macros carry the pin wires. No
standard cell is placed within 2 um of a macro.

10.4 Unit regions
-----------------

The units start in the regions below. The congestion map and the worst paths
decide the final placement.

=======================================  =============================================================
Units                                    Region
=======================================  =============================================================
Crossbar, lanes, bin sums                around the inner corner, between the two macro rows
Intake, setup, queue, sampler, arbiter   along the notch's inner edges, next to the ROI pins and the corner
Tile tracker                             beside the arbiter
Tile fetch                               south edge under the inner corner
Output                                   east edge of the lower leg
Ring station, held configuration         west edge
=======================================  =============================================================

11. Power
=========

11.1 Supplies and layers
------------------------

The supplies are ``VDD`` and ``VSS``. The grid layers are listed below.

=========  ================================================================
Layers     Use
=========  ================================================================
M1, M2     standard-cell rails
M5, M6     straps, M5 crossing the SRAMs' M4 supply pins
M8, M9     mesh, M9 straps as the supply pins
M1 to M7   signal routing (no signal above M7)
=========  ================================================================

M5 and M6 straps are 0.12 and 0.288 um wide on a 10.8 um pitch. Over each bank,
M5 pairs of 0.216 um straps every 2.16 um take the bank's 56 M4 supply
stripes a net up to M6. M7 straps
0.544 um wide lie under the M9 straps, M8 straps 2.0 um wide (the kit's
widest) stand every 10.8 um, and M9 runs in VDD and VSS pairs of 2.0 um straps
every 12.5 um, the first pair about 5 um from the west edge. The vias from M6 to M9 use a cut pitch of 78 nm,
which the design rules need for stacked via arrays.

11.2 IR drop and feed points
----------------------------

Static IR drop is at most 3% of the supply on each rail, at the workload's
power with each SRAM taken at 3 mW. It is counted from the points where the
NPU lands on the block's M9 pins down to the cell rails.

The NPU feeds the block from its redistribution straps on the kit's Pad
layer. They run east to west over the block, VDD and VSS alternating, each
10 um wide, with the positions below in block coordinates. A V9 array stands
at every crossing of a Pad strap with an M9 strap of the same net, which
gives a landing every 12.5 um along each Pad strap.

=======  ==========================  ================================
Net      Pad strap centres (um)      Straps over the block
=======  ==========================  ================================
VDD      y = 12.5 + 50j              4 (j = 0 to 3)
VSS      y = 37.5 + 50j              3 (j = 0 to 2)
=======  ==========================  ================================

The analysis feeds the grid at these landings only, at five points 2 um
apart along each M9 strap inside the Pad strap, and never along a whole
strap. The Pad straps over the notch belong to the NMS block. The drop in
the Pad straps and the bumps above them is the NPU's share. The power and
drop of the workload are recorded in runs/ by the sign-off run.

The analysis was first fed from an assumed 50 um bump checkerboard with
seven bumps of each net on the block's M9 straps (runs 07 and 08). That
counted the NPU's spreading from the bumps across M9 inside the block's
share, and was replaced by the Pad-strap landings above.

12. Sizing parameter
====================

``CHANNELS``, the number of channels per bank word, sizes the block. It is 8 as
planned, and 4 and 16 are also accepted, because the kit has 256x32, 256x64 and
256x128 macros. The sizes that follow from it are listed below.

==========================  ============  ============  ============
Item                        4             8             16
==========================  ============  ============  ============
Bank macro                  256x32        256x64        256x128
Lanes (2 x CHANNELS)        8             16            32
Crossbar width (bits)       256           512           1024
Tile (bytes)                1,024         2,048         4,096
Beats per tile              32            64            128
Output beats per bin        half a beat   1             2
==========================  ============  ============  ============

At four channels a bin fills the low half of a beat. At sixteen the fetch time
per sample doubles, and that value is taken only where the model shows that the
workload still meets its throughput. The first synthesis counts the cells, and
``CHANNELS`` is then set to the accepted value that comes nearest 52,000 placed
cells. The planned split at eight channels is about 16,000 cells in the lanes,
5,000 each in the crossbar and the queue, 4,000 each in setup, sampler and grant
with the tracker, 3,000 in fetch, 3,000 in bin sums and output and 1,500 in the
ring, with about 15% more for scan, clock-tree and repair buffers.

The first synthesis gave about 50,000 cells at eight channels and 52,600
after placement, so ``CHANNELS`` stays at 8 (run 01 in runs/). The other two
values were estimated by scaling, not synthesized.

13. Verification
================

A Python reference model (model/) is bit-exact for the pooled values and gives
the throughput of the workload. The self-checking top-level testbench is written
from this specification by an author other than the RTL's. Its runs are listed
below by name. The sign-off takes at most 12 runs, so one run may name several
tests, which follow each other after one power-up.

================================  ==========================================================================
Run                               Covers
================================  ==========================================================================
``test=workload``                 sustained workload, throughput and latency figures, activity for power
``test=reach``                    stress workload of ROIs that reach past their window, its own figure
``test=random,seed=1``            random ROIs over every quadrant, all four map edges, outside samples,
                                  map sizes that are not multiples of 16
``test=angles``                   angle codes 0, 127, 128, 129, 255, 256, 383, 384 and 511, conflict ROIs
                                  at 22.5 and 45 degrees, reach past the first window, oversize ROIs,
                                  the grant cycle of each bin of a resident 22.5-degree ROI,
                                  spare slots ahead of a window move, the later window withheld
                                  for a batch with a wide ROI
``test=edges``                    map 100 pixels wide, samples over each edge, outside samples, uniform map,
                                  quad pairs one row bit apart in a bank word
``test=backpressure``             random ``bin_tready``, full output FIFO, sampler stall
``test=memory``                   long and random memory latency, bursts interleaved by ID, short ROIs
                                  that retire while fills run, free slots taken before any is replaced,
                                  reads of a tile within cycles of its last fill write, the
                                  least recently used victim
``test=errors``                   error responses, per-bin error flag, zero pixels, sticky status, and
                                  from release 1.1 a stray beat and a stray burst of 64 beats on the ID
                                  of a ready tile with no burst outstanding, and a 65th beat after a
                                  burst whose ``axi_rlast`` was low on beat 63, then a clean burst
``test=ring``                     register access, hop addressing, read responses, ID value, writes
                                  during a commit, one ROI on two maps at one base, commit while ROIs
                                  are queued
``test=reset_core``               ``rst_n`` alone in mid-traffic at the minimum length, access right after,
                                  core reset during a fill
``test=reset_ring,reset_both``    ``ring_rst_n`` alone in mid-traffic and in each cycle of the handshake,
                                  then both resets together at the minimum length, then traffic
``test=groups``                   four channel groups, three disjoint windows in a row, full queue,
                                  starvation bound with and without arrivals, a late ROI of the
                                  running window after the next batch is committed
================================  ==========================================================================

The cases of release 1.1 are added by its testbench, which make applies from
eco/tb.patch to a copy of the frozen tree, and the run list is unchanged. That
testbench expects the ID 0x524F4902 wherever the ID register is read: alone
and after a write in ``test=ring``, and right after the ring reset and after
both resets in ``test=reset_ring,reset_both``. In the stray-beat cases the
ROIs that later read the slot must give exact bins with no error flag, and
STATUS bit 2 must read 1. In the 65th-beat case the bins that read the failed
tile carry the error flag, and those that read the tile of the clean burst
must be exact with no error flag. Each of the three cases can also run alone
(``test=stray_beat``, ``test=stray_burst`` and ``test=extra_beat``), and
``make eco-bench-release10`` runs them so on the release 1.0 RTL, where each
must fail on a bin.

``make model`` runs the Murphi models ``slot_messages`` and ``grant_pipeline``
(section 5.5) outside CI, and each counterexample becomes a testbench case.
model/throughput.py computes the budgets of section 8 for the workload.

14. Speed grade 1067
====================

Release 1.2 is speed grade 1067 of the block: release 1.1's function, RTL and
testbench, re-implemented from synthesis at 1066.7 MHz in release 1.1's
outline and pins, as a drop-in for the same slot. The NPU's next part pairs
LPDDR5X-8533 memory, whose command clock, shared with the memory fabric, is
1066.7 MHz. Releases 1.0 and 1.1 stay as they are. The figures of this
section name the run that made them (runs/).

14.1 What stays and what changes
--------------------------------

=====================================  =====================================  ======================================
Item                                   Release 1.1                            Grade 1067 (release 1.2)
=====================================  =====================================  ======================================
Core clock ``clk``                     937.5 MHz (1.0666 ns)                  1066.7 MHz (0.9375 ns)
Uncertainty, setup and hold            28 ps, 8 ps                            28 ps, 8 ps
OCV derate, cells and nets             5% early and late; SRAM arcs 10%       the same
Ring clock, shift mode                 100 MHz; both clocks 100 MHz           the same
Crossing and reset bound               1.0 ns                                 0.9375 ns (one core period)
RTL, cycle counts, ID register         release 1.1's, 0x524F4902              the same, byte for byte
Testbench and run list                 release 1.1's                          the same, run at 0.9375 ns
Outline, pins, pin order               release 1.0's                          the same (frozen against 1.1)
SRAM power at full read rate           3 mW each                              3.42 mW each (scaled to the clock)
Starting utilization                   46.6% (release 1.0's floorplan)        at most 48%
=====================================  =====================================  ======================================

The grade's design description is generated from release 1.1's with ``clk``
at a period and target of 0.9375 ns, so that every bench run, the power
activity and the reset lengths are simulated at the grade's clock. The core
reset's minimum of 64 cycles is 60 ns at the grade.

14.2 Budgets at 0.9375 ns
-------------------------

The port delays stay absolute, since the neighbours' clock-to-output and wires
do not shrink with the period; each port path therefore loses the whole
129.1 ps. A path's internal share is the period less the setup uncertainty
and, for a port, the external delay. Every share below is then derated by
5% on cells and nets, and by 10% on the SRAM's arcs.

=====================================  =============  =============  ==============
Path                                   External       Release 1.1    Grade 1067
=====================================  =============  =============  ==============
Register to register, ``clk``          -              1038.6 ps      909.5 ps
``roi_*`` in or out                    380 ps         658.6 ps       529.5 ps
``axi_*`` in or out                    470 ps         568.6 ps       439.5 ps
``bin_*`` in or out                    420 ps         618.6 ps       489.5 ps
``scan_*`` in ``func``                 380 ps         658.6 ps       529.5 ps
``ring_*``, ``ring_clk`` at 10 ns      4 ns           5.7 ns         5.7 ns
Crossing, either direction             -              1.0 ns         0.9375 ns
=====================================  =============  =============  ==============

14.3 The gap by class of paths
------------------------------

Taking 129.1 ps from release 1.1's routed worst setup slack of each class
gives the gap that the grade had to close. Classes are named by the unit
that holds the endpoint (scripts/timing_classes.py, ``make g1067-classes``).
The release 1.1 column is its routed layout at SS on its own constraints,
and the grade's columns are its placed design (ideal clocks, SS, scan flops,
clock gates, OCV and uncertainty in) and its routed layout at SS, from the
grade's build of run 17.

==============  ============  ========  =============  =============
Class           Release 1.1   Gap       Grade, placed  Grade, routed
==============  ============  ========  =============  =============
setup unit      +27.0 ps      -102.1    +57.8          +31.0
lanes           +44.1         -85.0     +53.9          +43.8
sampler         +60.9         -68.2     +75.9          +60.0
bin sum         +67.2         -61.9     +71.0          +53.8
queue           +59.1         -70.0     +51.0          +42.2
fetch           +27.7         -101.4    +55.5          +65.1
tiles           +86.0         -43.1     +76.1          +75.4
grant loop      +137.5        +8.4      +71.2          +77.9
crossbar        +290.3        +161.2    +293.0         +188.7
SRAM pins       +578.0        +448.9    +503.7         +451.1
==============  ============  ========  =============  =============

The fetch class holds release 1.1's input path from ``axi_rid`` to
``axi_error_event``, which is its worst endpoint in both releases.

14.4 Levers
-----------

The levers were taken in the order below, and the grade closed on the first
three.

1. Synthesis at the grade's clock with the LVT and SLVT libraries. The
   grade's synthesis meets 938 ps by its own estimate with 52,286 cells and
   0.5% more cell area than release 1.1's synthesis at 1,067 ps (51,611
   cells).
2. Vt by slack: SLVT cells on the near-critical paths, within the 35% cell
   budget (own Vt check), LVT elsewhere. The routed grade has 5.2% SLVT cells.
3. Sizing and repair: setup repair at placement, before the tree is built,
   and setup and hold repair after the tree and on the global routes.
4. Placement within the fixed outline and pins: not needed. The banks, unit
   regions and the fetch unit's place are release 1.0's.
5. RTL restructuring that keeps every register and cycle: not needed. The
   grade's RTL is release 1.1's.

The clock tree meets its slew limit at every clock pin at each corner and
mode, and no useful skew is applied. The starting utilization is 46.8%, and
the crossbar's region uses 33.8% of its global-route capacity, as in release
1.0's global route.

14.5 Memory latency
-------------------

The bench's memory answers 100 core cycles after the address handshake: 93.75
ns at the grade, against 106.7 ns at release 1.0's clock. The workload is
bound by that lead time rather than by bandwidth, so the figure of 1.637
samples a cycle assumes a memory system that answers in 100 cycles (93.75
ns). The cycle model predicts the sustained workload at three latencies
(model/latency_1067.txt, ``make model-latency``), committed before the grade's
sign-off:

==================  =========  =================  ======  ===================
Memory latency      At grade   Samples a cycle    Cycles  Samples a ns
==================  =========  =================  ======  ===================
100 cycles          93.75 ns   1.637              31,370  1.746
107 cycles          100.3 ns   1.632              31,472  1.741
114 cycles          106.9 ns   1.628              31,540  1.736
==================  =========  =================  ======  ===================

At 114 cycles, release 1.0's 106.7 ns at the grade's clock, the model gives
1.628 samples a cycle, still above the 1.6 target. Fetches overlap, since the
tracker prefetches two or more tiles ahead, so 14 more cycles of latency cost
170 cycles over the run, not 14 for each of its 90 fetches. Samples per ns are
recorded without a bound, since they follow from the samples a cycle and the
period.

14.6 Power and drop
-------------------

Dynamic power rises with the clock and leakage with the SLVT share. The
figures below are at the sustained workload's activity at TT and 0.70 V,
simulated at the grade's clock, from the sign-off's power and drop checks
(release 1.1: run 16; grade: run 18).
They rest on the SRAM's typical-only Liberty view, with 3 mW (release 1.1)
or 3.42 mW (grade) added for each SRAM, so they are estimates.

=====================================  ==============  ==============
Figure                                 Release 1.1     Grade 1067
=====================================  ==============  ==============
Total power at the workload            63.45 mW        72.17 mW
SRAMs (Liberty and the added power)    45.38 mW        51.50 mW
Leakage                                1.13 mW         1.14 mW
Current on each rail                   90.6 mA         103.1 mA
Static drop, VDD and VSS               1.60%, 1.59%    1.41%, 1.35%
=====================================  ==============  ==============

15. Release 1.3: power recovery
===============================

Release 1.3 is release 1.1's block at 937.5 MHz with the clock of each SRAM
gated by its bank enable, which takes out the power that idle banks draw. It
is a drop-in for release 1.1's slot in the NPU floorplan. Releases 1.0, 1.1
and 1.2 stay as they are, and speed grade 1067 keeps its ungated banks. The
figures of this section name the run that made them. Those that rest on the
SRAM's typical-only Liberty view are estimates.

15.1 What stays and what changes
--------------------------------

Release 1.3 keeps everything that is seen at the block's ports. What stays
and what changes is listed below.

=====================================  ===================================  ===================================
Item                                   Release 1.1                          Release 1.3
=====================================  ===================================  ===================================
Core clock ``clk``                     937.5 MHz (1.0666 ns)                the same
Function and cycle counts              release 1.1's                        the same
``ID`` register                        0x524F4902                           the same
Testbench and run list                 release 1.1's                        the same
Ports, pins, pin order, outline        release 1.0's                        the same (frozen against 1.1)
SRAM clock                             free-running                         gated by the bank enable
Ports of ``rroi_bank``                 ``clk``, ``ce``, ``we``, ``addr``,   ``scan_en`` added
                                       ``wdata``, ``rdata``
Clock tree stage                       release 1.0's (flow/cts.tcl)         its own (flow/cts_lp.tcl)
Sign-off configuration                 rroi-eco                             rroi-lp
=====================================  ===================================  ===================================

The RTL change is a patch (eco/bank_gate.patch) that make applies after
eco/rtl.patch to the release's copy of the sources in build/lp/src. The
release is built anew from synthesis in its own build folder (flow/lp.mk),
and it reuses release 1.0's stage scripts and settings except for the clock
tree stage. Its sign-off configuration (signoff/rroi_lp.toml) takes release
1.0's limits and adds two goals: power at the sustained workload of at most
58.0 mW, and the workload in exactly 31,370 cycles, which holds every cycle
count. A frozen table keeps the ports, pins, pin order and outline
of release 1.1's final layout.

15.2 Power of release 1.1
-------------------------

Release 1.1 draws 63.45 mW at the sustained workload's activity at TT and
0.70 V (run 19, which reproduced runs 15 and 16). The split below, in mW, is
computed from the per-instance power report of that sign-off by
scripts/power_split.py. The script prints the same table from the report of
any later sign-off and, given the sign-off's report.json, compares its sums
with the report's figures (``python3 scripts/power_split.py
build/signoff/rroi-eco/power/instances.tsv --report
build/signoff/rroi-eco/report.json``). It also prints the bank gates and
chains within the clock network (in release 1.1 the chains alone, 0.21 mW)
and each bank's Liberty power.

===============================  =======  ========  =========  =======  ======
Class                            Cells    Internal  Switching  Leakage  Total
===============================  =======  ========  =========  =======  ======
SRAMs by Liberty                 8        20.23     0.12       1.03     21.38
SRAMs, 3 mW each added           -        -         -          -        24.00
Clock network                    2,116    2.96      2.25       0.01     5.22
Other sequential                 14,344   5.80      0.98       0.04     6.82
Combinational                    44,790   2.28      3.71       0.04     6.03
Fill, decap and tap              104,090  0         0          0        0
Standard cells, fill left out    61,250   11.04     6.94       0.10     18.07
Block                            61,258   31.26     7.06       1.13     63.45
===============================  =======  ========  =========  =======  ======

The cells are classed by name and master, as listed below.

- The clock network holds the tree's buffers (``clkbuf_*``, 1,919 cells),
  the buffers of the bank chains (``bank_clock_buffer_*``, 16) and the
  clock gates (ICG cells, 181).
- Other sequential holds the 14,344 scan flip-flops. The netlist has no
  latch outside the clock gates.
- Combinational holds every other cell, the hold, repair and scan-enable
  buffers included.
- Fill, decap and tap cells draw nothing.

The clock, sequential, combinational and SRAM rows agree with the sign-off
report's own figures for those classes to within 0.001 mW, and so does the
total. The report's leakage figure of 1.13 mW is the leakage of the whole
block, of which 1.03 mW is in the eight SRAMs, so the standard cells leak
only 0.10 mW of their 18.07 mW. The 24.0 mW added for the SRAMs do not
change with activity, so 39.45 mW can move.

The kit's SRAM view (fakeram_256x64.lib, a typical corner at 0.7 V only)
gives the ``clk`` pin one internal power group, with a rise and a fall
energy of 1.345 pJ each (its units are 1 V and 1 pF) at both slew points
and no ``when`` condition. The
view therefore charges 1.345 pJ at every rising and every falling edge of
the pin whatever ``ce_in`` and ``we_in`` are. That is 2.69 pJ a cycle, or
2.52 mW a bank at 1.0666 ns. Each other input pin charges 0.013 pJ a
transition, and the macro leaks 128.9 uW. The sign-off's copy of the view
differs from the kit's only in the timing type of the read arcs. In run 19
each bank draws 2.528 mW of internal power, 1.002 times its clock pin's
charge, so the eight clock pins take 20.18 mW and the other pins 0.17 mW
with the switching of the read-data nets. The 3 mW added for each SRAM and
the view's charge per edge are fixed, so gating can only reduce the number
of clock edges that each SRAM sees.

15.3 Bank enable duty
---------------------

In release 1.3 a bank's SRAM clock rises only in the cycles in which its
registered enable ``u_arbiter.bank_ce[N]`` is high. The share of the
sustained workload's cycles in which each enable is high is listed below,
counted in the gate-level run of the workload on the tree stage's netlist
that gives the power estimate of section 15.6, over the run's 32,444 cycles
(power-up and the latency probe included, as in the sign-off's figure). It
sets the saving of section 15.6 and the SRAM clock-pin toggle rate of
section 15.8. The SRAM clock rose once in each such cycle, and once more at
power-up in banks 0, 5 and 6, whose gate latch started open before the
reset. Release 1.1's enables agree within one cycle, and its SRAM clocks
rise in every cycle.

====  ============================  ===============
Bank  Cycles with the enable high   Share of cycles
====  ============================  ===============
0     22,967                        70.79%
1     22,909                        70.61%
2     22,995                        70.88%
3     23,095                        71.18%
4     22,660                        69.84%
5     23,079                        71.13%
6     22,728                        70.05%
7     22,996                        70.88%
====  ============================  ===============

15.4 The bank gate
------------------

Each bank wrapper ``rroi_bank`` clocks its SRAM through ``rroi_clock_gate``,
the wrapper of the kit's clock gate that the register groups use (section
9.6). The gate's pins are connected as below.

=================  ==========================================================
Gate pin           Connection
=================  ==========================================================
``clk``            the block's ``clk``, from the ungated tree
``enable``         ``ce``, the registered bank enable ``u_arbiter.bank_ce[N]``,
                   which the SRAM also samples on ``ce_in``
``test_enable``    ``scan_en``, a new input of the wrapper
``gated_clk``      the SRAM's ``clk``, through the bank's buffer chain
=================  ==========================================================

The enable leaves a flip-flop at the clock edge and the gate latches it
while ``clk`` is low, so it has a whole cycle, and the one-cycle grant loop
does not grow. The SRAM clock then rises exactly at the edges at which the
SRAM samples ``ce_in`` high. The SRAM reads, writes and drives ``rd_out``
only at such an edge, and ``rd_out`` holds at every other edge, so removing
the edges with ``ce_in`` low changes no stored word, no read data and no
cycle. The crossbar still captures each read word a cycle after its grant,
and an idle bank's ``rd_out`` keeps its last word as in release 1.1. In the
shift mode ``scan_en`` opens every gate, so the SRAMs see the free-running
clock of release 1.1, and in capture the gate follows the enable.
``scan_en`` is already an input of the block, so the block's ports do not
change.

15.5 Bank branches
------------------

Release 1.0's tree stage (flow/cts.tcl) takes each SRAM's clock pin off the
clock net before the tree is built, and afterwards hangs it on a chain of
BUFx12f cells from an ungated tap chosen by timing. Reused on release 1.3's
netlist, it would put each SRAM back on a free-running clock and leave its
gate driving nothing. The bench would still pass, and only the sign-off's
netlist comparison and the power goal would notice, after a full layout.
The gate cannot drive the SRAM pin alone either. An ICGx1 on the 25 fF pin
gives about 170 ps of rise transition at TT, against the 60 ps clock-pin
slew limit, and adds about 130 ps to the branch.

Release 1.3's tree stage (flow/cts_lp.tcl, with its settings in
flow/settings_lp.tcl) therefore builds each bank's branch itself, in the
steps below.

1. Each SRAM and its gate leave the clock nets before the tree is built, so
   that the tree is balanced over the registers alone. The ``clk`` and
   ``ring_clk`` trees are then built as in release 1.0.
2. The bank's target is the mean arrival at SS of the registers that drive
   the bank's pins and take its read data.
3. Every pin on the ungated part of the ``clk`` tree within 80 um of the
   SRAM's clock pin is a candidate tap (twice that distance until one is
   found), once with the least number of chain buffers for its distance and
   once with one buffer more. The candidates are ranked by an estimate of
   their arrival at the SRAM pin against the target, with a small cost per
   um so that a short chain wins a tie.
4. The best eight are built and timed in turn. The gate is placed at the
   tap, at the head of the branch, and drives a chain of BUFx12f cells
   spaced evenly towards the SRAM, whose last buffer sits at the SRAM's
   clock pin, so that the chain is gated too. The gate is sized up from
   ICGx1 through ICGx4 until its output edge is at most 45 ps at SS. The
   branch whose measured arrival lies nearest the target is kept.
5. Each SRAM pin's arrival against its target, and its slew, are reported
   at SS and FF (reports/4_1_bank_branches.rpt) before setup and hold are
   repaired.

The SRAM pin's arrival, gate included, is thus timed to its neighbour
registers at SS and reported at FF, and the pin is held to the 60 ps
clock-pin slew limit at every corner, as every other clock pin is.

15.6 Budget and further levers
------------------------------

Gating removes the SRAM clock edges of the cycles in which a bank's enable
is low. The budget takes each enable as low in 29.3% of the workload's
cycles, the planning estimate that the measurement of section 15.3
replaces. The gates then save 0.293 x 20.2 = 5.9 mW, which brings the block
from 63.45 mW to about 57.5 mW. The chain buffers are gated with their SRAM
and save a little more (they draw 0.21 mW in release 1.1), and the eight
gates add a few microwatts (release 1.1's 181 gates draw 0.19 mW together).
The goal is at most 58.0 mW, which leaves about 0.5 mW. That margin is 2.5
points of enable duty over all eight banks, and less than the 0.74 mW that
one bank's gate saves, so a single gate held open fails the goal. The
saving rests on the SRAM's typical view and is an estimate.

The measured enables (section 15.3) are low in 29.3% of the cycles on
average, as planned. The workload's power is estimated on the tree stage's
own netlist, with the activity of a gate-level run of the workload and
placement parasitics at TT (``make lp-power-estimate``). The same estimate
of release 1.1's routed layout gave 63.49 mW with its extracted parasitics
and 63.71 mW with placement parasitics, against the sign-off's 63.45 mW, so
it reads up to 0.26 mW high before routing. Routing therefore starts only
when the estimate is at most 57.5 mW, twice that error under the goal, and
the tree stage's setup and hold slack are positive (``make lp-power-gate``).
The tree stage gave 57.28 mW, and the sign-off of the routed layout 57.09
mW (run 20). The gates take the SRAMs' Liberty power from 21.38 to 15.49 mW.

The levers below are reported and not counted on.

- Power recovery by the repair step, which downsizes cells on paths with
  slack, with the worst setup slack at SS kept at +15 ps or more (about
  half of release 1.1's +28.4 ps). Tried on the tree stage's database (run
  21), it saved 0.03 mW at TT, raised the worst setup slack from +28.1 to
  +33.7 ps, and took hold at FF from +6.8 to -4.0 ps by turning hold delay
  cells into buffers. It is not applied.
- Hold cells, counted by class beside release 1.1's 3,454 (770 of them on
  SRAM inputs), because the bank branches' timing moves the SRAM input
  hold paths.

Register gating has little left to find, because every register group of
8 bits or more that loads under an enable already has its gate (section
9.6). The standard cells leak 0.10 mW, so Vt swaps are not a lever either.

15.7 Verification
-----------------

The locked testbench runs unchanged on the release's RTL, and the sign-off
holds the sustained workload to exactly 31,370 cycles. The equivalence
checker cannot compare an SRAM clock pin that one design drives through a
gate and the other directly, so the RTL is proved in two parts, the first
two checks below. Each check is also run on a bad input that it must
refuse.

=============================  =============================================  ======================================
Check                          Covers                                         Bad input
=============================  =============================================  ======================================
``make lp-rtl-equivalence``    release 1.3's RTL against release 1.1's, with  release 1.0's RTL as the golden
                               ``rroi_bank`` a box in both and clock gates    (``make lp-rtl-equivalence-bad``)
                               read as enables, the box's pins compared
``make lp-check-bank-gate``    the bank wrapper in the simulator: the SRAM    a copy whose enable is registered
                               clock rises once, on the edge, exactly when    once more, one cycle late
                               ``ce`` is high in the functional mode and at   (``make lp-check-bank-gate-bad``)
                               every edge in shift, and reads match a
                               reference memory (tests/bank_gate/)
``make lp-check-branches``     on the final layout, each SRAM clock pin is    release 1.1's final layout (all eight
                               reached from its own gate through buffers      banks fail), and a copy of release
                               only, the gate's clock comes from the          1.3's with bank 5's chain moved to its
                               ungated tree and its enable from logic         gate's tap (scripts/hang_bank.py)
                               (scripts/check_bank_branches.py)
``make lp-check-pins``         the abstract's pins against release 1.1's      ``bin_tvalid`` moved by one track
``make lp-check-floorplan``    floorplan targets, start at most 48%           a floorplan log that records 48.1%
``make lp-equivalence``        the placed netlist against the release's RTL   -
=============================  =============================================  ======================================

Release 1.1's wrapper has no ``scan_en`` pin, which the gate's test enable
needs. For the proof, release 1.1's copy gains that pin on the box and
nothing else (tests/cases/bank_box_pin.patch), so that the new pin is
compared too. The wrapper gains an input, and the block's ports do not
change.

``make lp-own-checks`` runs release 1.0's own checks on the release's build
and then every check above but the placed netlist's equivalence, and ``make
lp-own-checks-bad`` runs each on its bad input. CI runs the copy of the
sources, the wrapper testbench with its bad input, the RTL proof, and the
flow through placement with the placed netlist's equivalence, the early
sign-off and the floorplan check.

A mutant that holds a bank gate's enable or test enable high changes only
power and cannot be seen at the ports. It is listed, and neither the bench
nor the design is changed for it. Only the power goal can see it (section
15.6).

15.8 Results
------------

Release 1.3's figures are listed below beside release 1.1's. Power, current
and drop are at the sustained workload's activity at TT and 0.70 V, with
3 mW added for each SRAM, and are estimates. Release 1.1's power split is
that of section 15.2.

=====================================  ======================================  ======================================
Figure                                 Release 1.1                             Release 1.3 (run 20)
=====================================  ======================================  ======================================
Power at the workload                  63.45 mW (run 19)                       57.09 mW
SRAMs by Liberty, of which clock pins  21.38 mW, 20.18 mW                      15.49 mW, about 14.3 mW
SRAMs, added                           24.00 mW                                24.00 mW
Clock network                          5.22 mW                                 4.88 mW, of which gates and chains
                                                                               0.20 mW
Other sequential                       6.82 mW                                 6.76 mW
Combinational                          6.03 mW                                 5.97 mW
Leakage, SRAMs and cells               1.03 mW, 0.10 mW                        1.03 mW, 0.10 mW
SRAM clock rises a cycle, each bank    1.00 in every bank (run 19)             0.698 to 0.712 (section 15.3)
Bank-branch arrival, SS                earliest SRAM pin 247.4 ps (run 13,     264.1 to 276.6 ps, 0.9 to 12.3 ps
                                       Integration Notes, section 3.1)         before the registers' mean
Bank-branch arrival, FF                not recorded                            155.7 to 162.0 ps, 7.8 ps before to
                                                                               0.9 ps after the mean
Bank-branch slew, SS and FF            not recorded, worst clock pin 26.5 ps   25.3 to 26.5 ps, 14.1 to 15.5 ps
                                       at TT (run 18)
Bank gates, chain buffers              none, 16 buffers (run 19)               ICGx1 to ICGx3, 23 buffers
Clock gates                            181 (run 19)                            189
Hold cells                             3,454 (run 13, none added by run 15)    2,750
Hold cells by class                    2,315 register D, 770 SRAM input,       1,830 register D, 737 SRAM input,
                                       279 scan link, 90 other                 155 scan link, 28 other
Setup slack, func SS                   +28.4 ps (runs 15, 16)                  +53.2 ps
Hold slack, func FF and SS             +8.6 ps, +23.4 ps                       +0.9 ps, +7.2 ps
Cells, synthesized and placed          51,603, 61,250                          51,434, 59,963
Cell area                              10,442 um2                              10,364 um2
Starting utilization                   46.6%, release 1.0's floorplan          46.5% (at most 48%)
                                       (run 17)
Static drop, VDD and VSS               1.60%, 1.59% (run 16)                   1.44%, 1.10%
Current on each rail                   90.6 mA                                 81.6 mA
DRC markers judged, router markers     0, 0                                    0, 0
Samples a cycle, workload cycles       1.637, 31,370                           1.637, 31,370
Latency, grant to bin                  9 cycles                                9 cycles
=====================================  ======================================  ======================================

The routed worst slack of each class of paths, setup at SS and hold at FF,
classed by the unit that holds the endpoint, is listed below for both
releases (``make lp-classes``, on run 20's layout and release 1.1's final
layout, each in a session of one corner).

============  ===============  ===============  ===============  ===============
Class         Setup 1.1 (ps)   Setup 1.3 (ps)   Hold 1.1 (ps)    Hold 1.3 (ps)
============  ===============  ===============  ===============  ===============
SRAM pins     +578.0           +571.9           +29.0            +31.1
setup unit    +27.0            +49.6            +8.6             +10.1
lanes         +44.1            +45.0            +10.9            +11.3
sampler       +60.9            +65.3            +10.4            +8.1
bin sum       +67.2            +86.5            +9.9             +10.1
queue         +59.1            +48.9            +9.6             +6.3
fetch         +27.7            +80.6            +11.2            +1.1
tiles         +86.0            +67.5            +12.3            +11.2
grant loop    +137.5           +133.8           +14.6            +13.0
crossbar      +290.3           +179.7           +11.9            +12.9
output        +87.3            +101.1           +10.7            +9.8
ring          +572.1           +554.7           +13.0            +13.6
ports         +299.8           +270.0           +28.0            +29.6
other         +361.7           +356.6           +9.7             +4.5
============  ===============  ===============  ===============  ===============

The branch figures are those of ``make lp-branch-timing``, which times each
SRAM pin on the routed layout against the mean arrival of its 138
neighbour registers, one corner a session. The clock-pin part of the SRAMs'
Liberty power is the view's 2.69 pJ a cycle times each bank's clock rises,
and the rest of the 15.49 mW is their leakage and other pins. The worst
hold slack, +0.9 ps at FF, is on the path from ``scan_in[4]`` to the scan
input of a fetch buffer flip-flop whose clock arrives late behind its clock
gate. It is positive in both modes and thinner than release 1.1's.

16. Release 1.4: spare cells for metal-only fixes
=================================================

Release 1.4 is release 1.3's block (function, cycle counts, bank clock
gates, 937.5 MHz, outline, pins and pin order) built anew with spare groups
spread through the standard-cell area and its constant read bits on kept
tie cells, so that a later function fix can be made in the metal and via
layers alone, with every base layer kept. It is a drop-in for release 1.3's
slot in the NPU floorplan. Releases 1.0 to 1.3 stay as they are. The
figures of this section name the run that made them.

16.1 What stays and what changes
--------------------------------

Release 1.4 keeps everything that is seen at the block's ports. What stays
and what changes is listed below.

=====================================  ===================================  ===================================
Item                                   Release 1.3                          Release 1.4
=====================================  ===================================  ===================================
Core clock ``clk``                     937.5 MHz (1.0666 ns)                the same
Function, cycle counts, testbench      release 1.1's                        the same
``ID`` and ``STATUS`` values           0x524F4902, bits 3 to 7 read 0       the same
Ports, pins, pin order, outline        release 1.1's                        the same (frozen against 1.1)
Revision byte, ``STATUS`` bits 3-7     folded into the read multiplexer     a kept tie cell for each bit
Spare cells                            none                                 62 groups, 1,054 cells
Tree stage                             its own (flow/cts_lp.tcl)            release 1.3's, with a finish step
                                                                            (flow/cts_spare.tcl)
Hold repair after routing              none                                 a scripted ECO (flow/hold_eco.tcl)
Sign-off configuration                 rroi-lp                              rroi-spare
=====================================  ===================================  ===================================

The RTL change is a patch (eco/tie_bits.patch) that make applies after
release 1.3's patches to the release's copy of the sources in
build/spare/src. Synthesis keeps every tie cell that the RTL places, as it
keeps the clock gates. The release is built in its own folder
(flow/spare.mk). It reuses release 1.0's stage scripts and settings, and
release 1.3's tree stage, and adds the spare stage, the tree finish and the
hold ECO. Its sign-off configuration (signoff/rroi_spare.toml) takes release
1.3's limits unchanged, with power at the workload at most 58.0 mW and the
workload in exactly 31,370 cycles, and a frozen table that keeps the ports,
pins, pin order and outline of release 1.1's final layout.

16.2 Constant read bits
-----------------------

Synthesis folds a constant read value into the ring read multiplexer, so no
net carries it and a metal-only fix could not change it. In release 1.4 the
revision byte of ``ID`` (0x02) and the reserved ``STATUS`` bits 3 to 7 (read
as 0) are each driven by a tie cell of the kit inside the wrapper
``rroi_tie_bits``, which is built as the clock gate wrapper is around its
kit cell. The thirteen cells are listed below.

================  =====  =============================================================  ===================================
Register          Bits   Instances                                                      Cells
================  =====  =============================================================  ===================================
``ID``, revision  [7:0]  ``u_ring.u_station.u_revision.g_bit[N].g_*.u_tie``             TIEHIx1 on bit 1, TIELOx1 elsewhere
``STATUS``        [7:3]  ``u_ring.u_station.u_status_reserved.g_bit[N].g_low.u_tie``    TIELOx1
================  =====  =============================================================  ===================================

Each tie net feeds the multiplexer's term for its bit, which ends in the
ring output register of that bit (``ring_out_data[N]``) two or three cells
later. A fix moves one bit's input from its tie cell to the other tie or to
new logic. Every value that the block reads out is release 1.3's.

16.3 Spare groups
-----------------

Spares come in groups that cover a typical fix. Each group holds the
seventeen cells below, all LVT, in two neighbouring rows abutted from the
group's west edge, and fixed in place.

==========================  ================  =====  ==========================================
Kind                        Cell              Count  Inputs
==========================  ================  =====  ==========================================
Scan flip-flop              SDFHx1            2      D on the group's TIELO, ``CLK`` on the
                                                     clock, SE on ``scan_en``, SI on its chain
NAND2                       NAND2x1           2      the group's TIELO
NOR2                        NOR2x1            2      the group's TIEHI
Inverter                    INVx1             2      TIELO
AOI22, OAI22                AOI22x1, OAI22x1  1, 1   TIELO, TIEHI
XOR2, AO22                  XOR2x1, AO22x1    1, 1   TIELO
Buffer                      BUFx2             1      TIELO
Delay cells                 HB1xp67, HB4xp67  1, 1   TIELO
Tie cells                   TIELOx1, TIEHIx1  1, 1   -
==========================  ================  =====  ==========================================

The flip-flops are the cell that the design's registers become at the scan
swap, so that a fix can add a state bit or a synchronizer's two stages. The
AO22 and one inverter make a 2:1 select. The delay cells are the shortest
and the longest of those that hold repair uses, since a new
register-to-register link may need one and a fix that keeps the base layers
cannot add a cell. Every output but a flip-flop's scan path is left open.
The NOR2 and OAI22 inputs sit on the TIEHI and every other input on the
TIELO, so that both tie nets have loads and every output holds still.

The spare stage (flow/spares.tcl) runs after global placement and before
the scan stitch. It finds the standard-cell area from the rows, which the
macro stage cut around the SRAMs and their 1.08 um halos, and places the
groups in two passes:

1. The core's bounding box is cut into 10 by 7 tiles of 24.67 x 25.07 um.
   Each tile that rows cover for 40% or more takes a group at the centre of
   its rows, which gives 44 groups.
2. The strips of rows between and above the SRAMs lie farther than 18 um
   from every tile's group. Points every 2 um along every other row stand
   for the rows, and while some lie farther than 18 um from a group centre,
   a group is added at the point that reaches the most of them. This adds
   18 groups.

Each group goes to the nearest place where two neighbouring rows are free
of taps and other groups for its 3.94 um width. Every row then lies within
17.9 um of a group centre, and within 18.7 um of a cell of each kind. The
62 groups hold 1,054 cells and 129.3 um2, against the plan's 42 groups and
85 um2, because the 44 tile groups alone leave the strips up to 64 um from
a spare.

The two groups nearest the ring station's registers (groups 16 and 26, on
the west edge) clock their flip-flops from ``ring_clk``, every other group
from ``clk``. All 124 spare flip-flops are stitched into the chains by the
release 1.0 stitch, by place, and shift in the scan mode like every other
register: chain 0 holds 169 flip-flops on ``ring_clk``, chains 1 to 30 hold
462 and chain 31 holds 439 (release 1.3: 165, 458 and 438). The spare
combinational cells, the tie cells and the tie nets are marked do-not-touch,
so that repair and resizing leave them alone. The flip-flops cannot be
marked, since the stitch, the tree and hold repair must connect their scan
and clock pins, and the own spare check finds them unchanged.

The spare stage prints the start figure with the spares' area added to the
floorplan's: 47.0% of the L core (release 1.3: 46.5%), of which the spares
are 0.4 points, at most 48% by the floorplan check.

16.4 Tree and hold
------------------

Balanced by the tree builder as sinks of their own, the spare flip-flops
drew about 470 buffers into the ``clk`` tree, since each group lies apart
from the ungated registers, and the tree-stage estimate rose to 58.74 mW
(run 23). The release's tree therefore runs in three steps:

1. The spare flip-flops' clock pins are taken off the placed design, which
   goes through release 1.3's tree stage unchanged.
2. The finish step (flow/cts_spare.tcl) puts each spare flip-flop on the
   ungated leaf of its clock whose nearest register lies closest, and so on
   that leaf's arrival. Leaves that drive clock gates alone arrive about
   50 ps early and are not used, since they opened hold on the spares' scan
   links by up to 87 ps.
3. The tree builder drives every leaf with a BUFx12 or BUFx12f, while an
   ungated leaf carries about five registers or gates. The finish step
   gives each ungated leaf buffer the smallest of BUFx4f, BUFx6f and BUFx8
   that keeps the latest arrival at its pins within 3 ps of the built
   tree's and their slew within 45 ps, and then repairs setup and hold as
   the tree stage does. 164 of the 199 ungated leaves took a smaller cell.

After routing, the hold ECO (flow/hold_eco.tcl) times the routed and filled
layout at FF on its extracted parasitics and puts delay cells in front of
every end under 4 ps, the 2 ps that each class must keep and 2 ps for the
wires that the ECO itself changes, then routes the touched nets again and
fills anew. On run 23's layout one end was under the floor: the scan input
of the first flip-flop of chain 1 (``u_arbiter.g_bank[7].wdata[23]``), fed
from ``scan_in[1]`` through its port buffer, whose clock arrives 24.6 ps
after the port's reference arrival behind a gate. On the global route's
parasitics the path had +15.6 ps at FF, and on the extracted layout
-1.4 ps. Routing took the margin on the data side: the port buffer, which
the stitch places at the flip-flop with the long wire from the pin at its
input, switched in 25.8 ps against the estimated 40.3 ps, while the capture
and reference clocks moved together to within 1 ps. Release 1.3's +0.9 ps
path has the same form. One HB1xp67 took it to +9.2 ps.

16.5 Power
----------

The tree-stage estimate (section 15.6) names the spares' own share: their
cells, and for each clocked spare its share of the leaf buffer that drives
its clock pin, split by the count of the buffer's loads. Routing waits, as
for release 1.3, for an estimate of at most 57.5 mW with positive setup and
hold. The estimates of run 23's three tree builds are listed below.

=================================================  ===========  =============  ===========
Tree build                                         Estimate     Clock network  Spares' share
=================================================  ===========  =============  ===========
Release 1.3 (run 20)                               57.28 mW     5.06 mW        -
Spares balanced as sinks                           58.74 mW     6.32 mW        0.465 mW
Spares on the nearest register leaf                57.94 mW     5.52 mW        0.295 mW
The same with the ungated leaves sized             57.41 mW     4.96 mW        0.270 mW
=================================================  ===========  =============  ===========

The spares cost 0.27 mW, 0.145 mW in their own cells and 0.125 mW in the
leaf buffers, against the plan's 0.1 mW, which counted 84 flip-flops and
no wire. The rest of the 0.66 mW that the second build added over release
1.3 came from a larger tree on the new placement (2,048 tree buffers on
release 1.4's netlist without spares, against 1,941), which the leaf sizing
took back.

16.6 Use in a metal-only fix
----------------------------

A metal-only fix takes the nearest spares, moves their inputs from the tie
nets to the logic, and changes wires and vias only. A spare flip-flop's
data input moves off the TIELO, and its clock pin can move to another leaf
in metal where the fix needs a different clock. A synchronizer built of
spares gets its ``[[crossing]]`` entry in that fix's own configuration.
The sign-off's frozen check with ``base_layers`` kept judges that the fix
moved, added and removed no cell. The bits that such a fix can change at
the ring are listed in the Interface Specification, section 6.1.

16.7 Verification
-----------------

The locked testbench runs unchanged on the release's RTL, and the sign-off
holds the workload to exactly 31,370 cycles. Each check below is also run
on a bad input that it must refuse.

===============================  =============================================  ======================================
Check                            Covers                                         Bad input
===============================  =============================================  ======================================
``make spare-rtl-equivalence``   release 1.4's RTL against its synthesized      release 1.3's RTL with the revision at
                                 netlist, and release 1.3's RTL against the     0x03 as the golden
                                 same netlist                                   (``make spare-rtl-equivalence-bad``)
``make spare-check-tie-bits``    each of the 13 tie cells present, of the       a copy with the tie of ``ID`` bit 1
                                 right kind, and reaching its own output        folded into its load
                                 register bit alone
                                 (scripts/check_tie_bits.py)
``make spare-check-spares``      each group's kinds, cells and place, every     a copy with one spare input floating,
                                 spare input on its group's tie net or on its   and one with group 05 removed
                                 clock, scan enable and chain, no functional    (scripts/break_spares.py)
                                 load on a spare output, 62 groups, and every
                                 row within 20 um of a cell of each kind
                                 (scripts/check_spares.py)
``make spare-check-floorplan``   floorplan targets, start with the spares at    a spare-stage log that records 48.1%
                                 most 48%
``make spare-check-pins``        the abstract's pins against release 1.1's      ``bin_tvalid`` moved by one track
``make spare-check-branches``    every SRAM clock pin on its own bank gate      a copy with bank 5 hung on its tap
``make spare-check-power-gate``  the tree-stage estimate and slack that         the same estimate against 57.0 mW
                                 routing waits for
``make spare-equivalence``       the placed netlist, spares included, against   -
                                 the RTL
===============================  =============================================  ======================================

The equivalence checker's own setting for spare registers cannot be used
on this design: it needs every register of the candidate to have a reset,
and 14,342 of its 14,657 storage cells have none (tools/README.rst, section
9). The placed netlist is therefore proved with the spare flip-flops in it
and the registers not paired one to one, so that no compare point needs to
read them, and the 124 spare flip-flops are listed beside the checker's
report. ``make
spare-own-checks`` runs release 1.0's own checks on the release's build,
among them the scan shift simulation through every chain, and then every
check above but the placed netlist's equivalence. CI runs the RTL proof and
the flow through placement with the equivalence, the early sign-off, the
floorplan check, and the tie-bit and spare checks with their bad inputs on
the placed layout.

16.8 Results
------------

Release 1.4's figures are listed below beside release 1.3's. Power, current
and drop are at the sustained workload's activity at TT and 0.70 V, with
3 mW added for each SRAM, and are estimates. The split is that of
scripts/power_split.py on each sign-off's per-instance report (section
15.2).

=====================================  ======================================  ======================================
Figure                                 Release 1.3 (run 20)                    Release 1.4 (run 23)
=====================================  ======================================  ======================================
Power at the workload                  57.09 mW                                57.14 mW (at most 58.0 mW)
SRAMs by Liberty, SRAMs added          15.49 mW, 24.00 mW                      15.44 mW, 24.00 mW
Clock network                          4.88 mW, of which gates and chains      4.75 mW, of which gates and chains
                                       0.20 mW                                 0.18 mW
Other sequential                       6.76 mW                                 6.91 mW, of which spare flip-flops
                                                                               0.14 mW
Combinational                          5.97 mW                                 6.03 mW
Spare cells, all 1,054                 -                                       0.143 mW
SRAM clock rises a cycle, each bank    0.698 to 0.712                          0.701 to 0.714
Tree-stage estimate                    57.28 mW                                57.41 mW
Static drop, VDD and VSS               1.44%, 1.10%                            1.18%, 1.01%
Current on each rail                   81.6 mA                                 81.6 mA
Setup slack, func SS                   +53.2 ps                                +74.2 ps
Hold slack, func FF and SS             +0.9 ps, +7.2 ps                        +7.9 ps, +24.3 ps
Cells synthesized                      51,434                                  51,691, of which 13 tie cells
Cells placed, design and spares        59,963                                  60,605 and 1,054 (61,659)
Cell area, design and spares           10,364 um2                              10,426 um2 and 129 um2 (10,555 um2)
Starting utilization                   46.5%                                   46.6% without spares, 47.0% with
                                                                               them (at most 48%)
Hold cells                             2,750: 1,830 register D, 737 SRAM       3,030: 1,884 register D, 907 SRAM
                                       input, 155 scan link, 28 other          input, 207 scan link, 32 other, and
                                                                               one ECO delay cell
Scan chains                            chain 0 165 (``ring_clk``), chains 1    chain 0 169 (``ring_clk``), chains 1
                                       to 30 458, chain 31 439                 to 30 462, chain 31 439
Clock tree, ``clk``                    1,924 buffers, worst pin slew 36.2 ps   2,051 buffers, worst pin slew 35.2 ps
                                       at TT, 48.0 ps at SS                    at TT, 47.8 ps at SS
Clock skew, port registers off the     17.0 ps, 7.3 ps                         31.2 ps, 12.6 ps
mean (sign-off, SS)
Bank-branch arrival, SS                0.9 to 12.3 ps before the mean          11.0 ps before to 2.5 ps after the
                                                                               mean
DRC markers judged, router markers     0, 0                                    0, 0
Samples a cycle, workload cycles       1.637, 31,370                           1.637, 31,370
Latency, grant to bin                  9 cycles                                9 cycles
=====================================  ======================================  ======================================

The routed worst slack of each class of paths, setup at SS and hold at FF
and SS, is listed below for both releases (``make spare-classes``, each in
a session of one corner). Release 1.4's hold figures are after the hold
ECO.

============  =========  =========  =========  =========  =========  =========
Class         Setup SS   Setup SS   Hold FF    Hold FF    Hold SS    Hold SS
              1.3 (ps)   1.4 (ps)   1.3 (ps)   1.4 (ps)   1.3 (ps)   1.4 (ps)
============  =========  =========  =========  =========  =========  =========
SRAM pins     +571.9     +566.3     +31.1      +30.4      +111.1     +100.3
setup unit    +49.6      +62.4      +10.1      +10.9      +32.8      +32.5
lanes         +45.0      +61.4      +11.3      +10.4      +33.5      +28.8
sampler       +65.3      +84.2      +8.1       +11.7      +15.2      +34.0
bin sum       +86.5      +85.6      +10.1      +11.2      +32.1      +34.8
queue         +48.9      +85.7      +6.3       +9.4       +24.9      +31.0
fetch         +80.6      +91.2      +1.1       +7.8       +8.2       +28.5
tiles         +67.5      +126.6     +11.2      +11.3      +32.6      +32.6
grant loop    +133.8     +114.0     +13.0      +9.2       +34.2      +26.2
crossbar      +179.7     +250.7     +12.9      +12.7      +37.3      +36.8
output        +101.1     +129.7     +9.8       +10.7      +30.9      +26.4
ring          +554.7     +572.5     +13.6      +11.5      +36.5      +33.2
ports         +270.0     +263.6     +29.6      +26.0      +65.2      +54.5
other         +356.6     +353.6     +4.5       +8.0       +24.6      +30.1
============  =========  =========  =========  =========  =========  =========

The sized leaves arrive up to 3 ps later each, and the spares hang on their
leaves, so the sign-off's skew figure doubles to 31.2 ps and the port
registers spread 12.6 ps about the mean, both within what the port budgets
and the slack allow. Every class ends at +7.8 ps or more of hold at FF. Before the hold ECO the
grant loop class ended at -1.4 ps on the scan input of section 16.4, and
every other class as above. The worst clock-pin slew of the tree is at the
clock pin of a spare flip-flop (``spare_g57_dff1``) at the end of its 72 um
route to the nearest ungated register leaf, within the 60 ps limit that the
own clock check judges at TT.

17. Release 1.5: metal-only fix, a dropped-beat flag
====================================================

Release 1.5 adds ``STATUS`` bit 3, a sticky flag set by a dropped beat
alone, and reads revision 0x03 in ``ID`` (0x524F4903). It is made on
release 1.4's routed layout in the metal and via layers alone, from release
1.4's spare cells and tie cells, with every cell, place and base layer of
release 1.4 kept. Bit 2 keeps its meaning and is still set by a dropped
beat, so software tells a dropped beat from a failed burst by bit 3
(Interface Specification, section 6.1). Releases 1.0 to 1.4 stay as they
are. The figures of this section name the run that made them.

17.1 What stays and what changes
--------------------------------

Release 1.5 keeps the ports, cycle counts, outline, pins and pin order of
release 1.4. What stays and what changes is listed below.

=====================================  ===================================  ===================================
Item                                   Release 1.4                          Release 1.5
=====================================  ===================================  ===================================
``STATUS`` bit 3                       0, on its own TIELO                  dropped beat seen (sticky)
``ID``                                 0x524F4902                           0x524F4903
Function, cycle counts, workload       release 1.3's, 31,370 cycles         the same
Cells, places, base layers, fill       its own                              release 1.4's, unchanged
Layers changed                         -                                    M1 to M6 and V1 to V5
Layers kept                            -                                    M7, V6 and the power layers V7,
                                                                            M8, V8 and M9
Sign-off configuration                 rroi-spare                           rroi-metal
=====================================  ===================================  ===================================

The RTL change is a patch (eco/drop_flag.patch) that make applies after
release 1.4's patches to the release's copy of the sources in
build/metal/src. The bench change is a patch of its own (eco/tb_drop.patch)
applied after eco/tb.patch. The release's synthesis gives the reference
netlist of the change. The layout is one scripted stage on release 1.4's
final database (flow/metal.tcl), driven by an edit list
(flow/metal_edit.txt), in its own folder (flow/metal.mk). The sign-off
configuration (signoff/rroi_metal.toml) takes release 1.3's limits
unchanged, with power at most 58.0 mW and the workload in exactly 31,370
cycles, and a frozen table against release 1.4's final layout.

17.2 RTL
--------

The patch adds two registers in the core domain and two in the ring domain,
and no other logic. They are listed below.

====================================  ============  ==============================================
Register                              Clock         Next value
====================================  ============  ==============================================
``u_fetch.drop_event``                ``clk``       0 in reset, else a beat taken with no burst
                                                    outstanding on its ID (``beat_take`` and not
                                                    ``beat_kept``), beside ``axi_error_event``
``u_ring.u_commit.drop_sticky``       ``clk``       0 in reset, 1 on ``drop_event``, else 0 on an
                                                    applied commit, else held, beside
                                                    ``error_sticky``
``u_ring.u_station.u_drop_sync``      ``ring_clk``  a two-flop synchronizer (``rroi_sync``, stages
                                                    ``meta`` and ``stable``) of ``drop_sticky``
====================================  ============  ==============================================

``STATUS`` bit 3 reads ``u_drop_sync`` in place of its tie bit, and the
revision tie holds 0x03. The reserved ``STATUS`` bits 4 to 7 and revision
bits 1 to 7 stay on their own tie cells.

17.3 Realization in metal
-------------------------

Each new register is one spare flip-flop of release 1.4 and each new gate
a spare gate, so that the netlist's new registers pair one to one with the
RTL's. The spare flip-flop has QN only. Every spare register holds the
value that its RTL register holds, so its QN carries the complement, and a
group inverter turns it back where the logic reads the true value. The
spares used are listed below, with the polarity of each new net.

=====  ============  =========================  =================================================
Group  Cell          Function                   Inputs (release 1.4 nets) and output net
=====  ============  =========================  =================================================
08     ``nand0``     not (taken and dropped)    ``_016074_`` (``beat_take``), ``_056201_``
                                                (not ``beat_kept``), out ``metal_drop_taken_n``
08     ``nor0``      drop event's next value    ``metal_drop_taken_n``, ``_037678_`` (fetch
                                                ``rst``), out ``metal_drop_next``
08     ``dff0``      ``u_fetch.drop_event``     D ``metal_drop_next``, QN not ``drop_event``
18     ``inv0``      repeater, true polarity    out ``metal_drop_event`` (``drop_event``)
27     ``nor0``      hold term                  ``_016220_`` (applied commit), QN of ``dff0``,
                                                out ``metal_drop_hold``
27     ``ao0``       sticky's next value        ``_014279_`` (not ``rst``) with
                                                ``metal_drop_event`` and with ``metal_drop_hold``,
                                                out ``metal_drop_sticky_next``
27     ``dff0``      ``u_ring.u_commit.         D ``metal_drop_sticky_next``, QN not
                     drop_sticky``              ``drop_sticky``
27     ``inv0``      first stage's input        out ``metal_drop_sticky`` (``drop_sticky``)
26     ``dff0``      ``u_drop_sync.meta``       D ``metal_drop_sticky``, QN not ``meta``
26     ``inv0``      second stage's input       out ``metal_drop_meta`` (``meta``)
26     ``dff1``      ``u_drop_sync.stable``     D ``metal_drop_meta``, QN not ``stable``
26     ``inv1``      bit 3's term               out ``metal_drop_seen`` (``stable``), to the
                                                read multiplexer's AO222 ``_088089_`` pin C2
26     ``tiehi``     revision bit 0             ``spare_g26_high``, to the AO221 ``_088075_`` pin
                                                B1
=====  ============  =========================  =================================================

Group 08 lies about 6 um from ``axi_error_event``, group 27 about 9 um
from ``error_sticky``, and group 26 is one of the two ``ring_clk`` groups
beside the ring station. Its flip-flops are the 112th and 113th of the 169
in chain 0, ``dff0`` feeding ``dff1``'s scan input, so neither is the
chain's last flip-flop and the first stage feeds the second alone. The synchronizer's inverters stand
between the stages as in the block's other synchronizers, which the
crossings check accepts. The freed TIELOs of ``STATUS`` bit 3 and revision
bit 0 stay in place with no load. The 12 spare cells and the TIEHI come from
four groups. The other 1,041 spare cells and every other tie are connected
as in release 1.4.

The plan put the drop event and the sticky 120 to 160 um apart. In release
1.4's layout they are about 75 um apart (group 08 to group 27), so the link
takes one repeater, the inverter of group 18, 25 um from the event, which
also restores the event's true polarity. The flip-flop's QN drives 25 um
(4.7 fF, 71 ps at SS) and the inverter 50 um (7.0 fF, 95 ps). No new link
misses hold at FF, so no spare delay cell is used.

17.4 Routing
------------

The stage reconnects the pins in the edit list, takes the wires off every
net that lost a pin, and routes the changed nets incrementally, with the
global router held to M2 to M5. A net that only gains a pin keeps its wires,
and the router adds a branch. Release 1.4's 264 markers between port pins
and the notch of the die stay as they were. The nets routed again are
listed below (build/metal/layout/reports/7_3_layers.rpt).

==============================  =====  ===========================================================
Nets                            Count  Names
==============================  =====  ===========================================================
New                             8      ``metal_drop_*``
Lost a pin, wires taken off     8      the tie nets of groups 08 (both), 18, 27 (both) and 26
                                       (TIELO), ``_050807_`` and ``_050786_``
Gained a pin, wires kept        10     ``_016074_``, ``_056201_``, ``_037678_``, ``_016220_``,
                                       ``_014279_``, ``spare_g26_high`` and the QN nets of
                                       ``spare_g08_dff0``, ``spare_g27_dff0``, ``spare_g26_dff0``
                                       and ``spare_g26_dff1``
==============================  =====  ===========================================================

No other net was moved by the router. The changed wires and vias lie on
M1 to M6 and V1 to V5, where M1 and V1 change only at the new pin accesses
and M6 and V5 at one via of ``metal_drop_event``. M7, V6 and the power
layers are untouched, and the sign-off's frozen check holds them with the
cells, places, clock tree and base layers.

17.5 New paths
--------------

Every changed net is timed on the fix's extracted parasitics at SS for
setup and at FF for hold, each corner in a session of its own
(build/metal/layout/reports/7_4_nets_slow.rpt and 7_4_nets_fast.rpt). The
nets that carry a new path are listed below. The tie nets carry no path.

==========================  ======  ========  =========  =========
Net                         Cap SS  Slew SS   Setup SS   Hold FF
                            (fF)    (ps)      (ps)       (ps)
==========================  ======  ========  =========  =========
``metal_drop_taken_n``      0.99    34.4      +190.5     +25.8
``metal_drop_next``         0.84    37.4      +190.5     +25.8
``spare_g08_dff0`` QN       4.73    70.7      +795.2     +24.9
``metal_drop_event``        6.95    95.0      +795.2     +53.1
``metal_drop_hold``         0.63    22.2      +820.5     +37.9
``metal_drop_sticky_next``  1.07    23.2      +795.2     +37.6
``spare_g27_dff0`` QN       2.53    44.2      +839.4     +18.0
``metal_drop_sticky``       5.80    76.8      +839.4     -
``spare_g26_dff0`` QN       1.47    31.8      +9593.2    +16.1
``metal_drop_meta``         0.96    20.7      +9593.2    +23.7
``spare_g26_dff1`` QN       2.78    47.2      +9433.5    +16.8
``metal_drop_seen``         2.23    37.9      +9433.5    +62.9
``_016074_``                11.97   85.9      +295.4     +17.5
``_056201_``                2.56    34.1      +185.8     +43.3
==========================  ======  ========  =========  =========

The drop event's data starts at the read-channel ports, with 470 ps of
input delay, and keeps +190.5 ps at SS. The crossing from the sticky to the
first stage is timed by the constraints' 1 ns clock-to-clock maximum delay
(+839.4 ps) and has no hold check. Every new net's transition is under
100 ps at SS, and the worst on a changed net is 140.1 ps on the fetch reset
``_037678_``, against the 320 ps limit.

17.6 Verification
-----------------

The bench on release 1.5's RTL covers the cases of the change in the runs
``errors``, ``ring``, ``reset_core`` and ``reset_ring,reset_both``, which
keep the bench at 12 runs. A dropped beat sets bits 2 and 3, an error
response and two ``axi_rlast`` faults that drop no beat set bit 2 alone, a
commit written 0 to 39 cycles before a dropped beat leaves both bits set
from the cycle in which the commit applies, an applied commit and ``rst_n``
alone in mid-traffic clear both, ``ring_rst_n`` alone keeps bit 3, a beat
offered in the first cycle after ``rst_n`` is flagged once it is taken, and
``ID`` reads 0x524F4903. The sign-off runs the bench on the RTL and on the
fix's netlist. Each own check below is also run on a bad input that it must
refuse.

================================  ==============================================  ==========================================
Check                             Covers                                          Bad input
================================  ==============================================  ==========================================
``make metal-rtl-equivalence``    release 1.5's RTL with bit 3's term at 0 and    the RTL untied
                                  the revision at 0x02 against release 1.4's
                                  synthesized netlist, and release 1.4's RTL
                                  against the same netlist
``make metal-equivalence``        release 1.5's RTL against its synthesized       a copy of the fix's netlist with bit 3's
                                  netlist, and that netlist against the fix's     term on its TIELO
                                  routed netlist with the used spare flip-flops
                                  named as their RTL registers
``make metal-check-spares``       every pin that the edit moves on its net, and   a used spare input left on its tie, and
                                  every other pin of the 1,054 spare cells on     an unused spare input moved
                                  its release 1.4 net
                                  (scripts/check_fix_cells.py)
``make metal-check-tie-bits``     the same for every tie cell and the read        bit 3's term left on its TIELO, and
                                  terms that the ties drive                       revision bit 1's term moved
``make metal-check-pins``         the abstract's pins against release 1.1's       ``ring_out_data[3]`` moved by one track
``make metal-bench-release14``    release 1.5's bench on release 1.4's RTL        (itself a bad input: must fail test=errors
                                                                                  on bit 3 and test=ring on the ID)
================================  ==============================================  ==========================================

``make metal-own-checks`` runs release 1.0's own checks on the release's
build, the scan shift simulation through every chain and the four-state
reset simulation on the fix's routed netlist among them, and then every
check above but the bench. CI runs the release's lock, design and bench,
and the proof of the tied RTL against release 1.4's synthesized netlist,
which CI's release 1.4 step proves equal to release 1.4's RTL.

17.7 Results
------------

Release 1.5's figures are listed below beside release 1.4's. Power, current
and drop are at the sustained workload's activity at TT and 0.70 V, with
3 mW added for each SRAM, and are estimates.

=====================================  ======================================  ======================================
Figure                                 Release 1.4 (run 23)                    Release 1.5 (run 25)
=====================================  ======================================  ======================================
Power at the workload                  57.14 mW                                57.14 mW (at most 58.0 mW)
Static drop, VDD and VSS               1.18%, 1.01%                            1.18%, 1.01%
Current on each rail                   81.6 mA                                 81.6 mA
Setup slack, func SS                   +74.2 ps                                +74.2 ps
Hold slack, func FF and SS             +7.9 ps, +24.3 ps                       +8.2 ps, +25.2 ps
Cells placed, design and spares        60,605 and 1,054                        the same cells, of which 12 spare cells
                                                                               and one spare TIEHI now in use
Spare groups used                      -                                       08, 18, 27 and 26
Nets routed again                      -                                       26 (goal at most 26)
Cells added, removed, resized, moved   -                                       0, 0, 0, 0
Layers changed                         -                                       M1 to M6, V1 to V5
Crossings                              63                                      64
Clock skew, port registers off the     31.2 ps, 12.6 ps                        31.2 ps, 12.6 ps
mean (sign-off, SS)
DRC markers judged, router markers     0, 0                                    0, 0
Samples a cycle, workload cycles       1.637, 31,370                           1.637, 31,370
Latency, grant to bin                  9 cycles                                9 cycles
Mutants caught, all and control        96.7%, 100%                             96.7%, 100%
=====================================  ======================================  ======================================

The routed worst slack of each class of paths, setup at SS and hold at FF
and SS, is listed below for both releases (``make metal-classes``, each in
a session of one corner). The new registers fall in the class "other".

============  =========  =========  =========  =========  =========  =========
Class         Setup SS   Setup SS   Hold FF    Hold FF    Hold SS    Hold SS
              1.4 (ps)   1.5 (ps)   1.4 (ps)   1.5 (ps)   1.4 (ps)   1.5 (ps)
============  =========  =========  =========  =========  =========  =========
SRAM pins     +566.3     +566.3     +30.4      +30.4      +100.3     +100.3
setup unit    +62.4      +62.4      +10.9      +10.9      +32.5      +32.5
lanes         +61.4      +61.4      +10.4      +10.4      +28.8      +28.8
sampler       +84.2      +84.2      +11.7      +11.7      +34.0      +34.0
bin sum       +85.6      +85.6      +11.2      +11.2      +34.8      +34.8
queue         +85.7      +86.1      +9.4       +9.4       +31.0      +31.1
fetch         +91.2      +91.3      +7.8       +7.8       +28.5      +28.6
tiles         +126.6     +126.6     +11.3      +11.3      +32.6      +32.6
grant loop    +114.0     +114.0     +9.2       +9.3       +26.2      +26.4
crossbar      +250.7     +250.7     +12.7      +12.7      +36.8      +36.8
output        +129.7     +129.9     +10.7      +10.7      +26.4      +26.5
ring          +572.5     +572.5     +11.5      +11.4      +33.2      +33.2
ports         +263.6     +260.3     +26.0      +26.1      +54.5      +61.5
other         +353.6     +190.5     +8.0       +8.0       +30.1      +30.2
============  =========  =========  =========  =========  =========  =========

The ``other`` class now ends at the drop event's data input. The ports
class loses 3.3 ps at the ``axi_rready`` output, whose data arrives as in
release 1.4. Its required time, which the constraints take from the
register clocked nearest the mean arrival, moved by 3.3 ps. Power is unchanged to 0.001 mW, since the spare flip-flops were
clocked in release 1.4 and the workload drops no beat.

18. Release 1.6: metal-only fix, port flops in reset
====================================================

Release 1.6 clears the four port flops from the core reset synchronizer,
one ``clk`` edge before the units behind them, so that no port takes a
transfer at the edge at which its unit enters reset, and reads revision
0x04 in ``ID`` (0x524F4904). It is made on release 1.5's routed layout in
the metal and via layers alone, from release 1.4's spare cells and tie
cells, with every cell, place and base layer of release 1.5 kept. The
figures of this section name the run that made them.

18.1 The fault
--------------

Edges are counted from the first ``clk`` rising edge that samples
``rst_n`` low at the synchronizer's first stage (Interface Specification,
section 7). ``rst_n`` passes the two-flop synchronizer ``u_reset_sync``,
whose output ``core_reset_n`` is low from the second edge, and then the
fan-out flops ``rst_front``, ``rst_fetch`` and
``rst_data``, which are high from the third. In release 1.5, and in the
other releases that the Release Notes name as carrying the fault, the
port flops ``roi_ready``, ``address_valid`` (``axi_arvalid``),
``axi_rready`` and ``bin_tvalid`` are cleared by those fan-out resets, so
they clear at the fourth edge together with their units. The fourth edge
still samples them high, and a descriptor, read address, read beat or bin
offered then is handed over while the unit behind the port is already in
reset. The descriptor or beat is lost, and the descriptor never gives a bin
or an error. This breaks the rule that no port accepts a transfer while the
logic behind it is in reset (Interface Specification, section 9). The
fault shows only when ``rst_n`` falls during traffic.

18.2 What stays and what changes
--------------------------------

Release 1.6 keeps the ports, registers, cycle counts outside reset, outline,
pins and pin order of release 1.5. Its revision of 0x04 lets software and
the NPU's reset controller tell it from release 1.5. What stays and what
changes is listed below.

=====================================  ===================================  ===================================
Item                                   Release 1.5                          Release 1.6
=====================================  ===================================  ===================================
The four port outputs after            high at the fourth ``clk`` edge      low at the fourth ``clk`` edge
``rst_n`` falls                        if they were high before             and every later one
The four port outputs after            low for at least two cycles          the same
``rst_n`` rises
``ID``                                 0x524F4903                           0x524F4904
Function, cycle counts, workload       release 1.3's, 31,370 cycles         the same
Cells, places, base layers, fill       release 1.4's                        the same, unchanged
Layers changed                         M1 to M6 and V1 to V5                M1 to M7 and V1 to V6
Layers kept                            M7, V6 and the power layers          the power layers V7, M8, V8 and M9
Sign-off configuration                 rroi-metal                           rroi-port
=====================================  ===================================  ===================================

The RTL change is a patch (eco/port_reset.patch) that make applies after
release 1.5's patches to the release's copy of the sources in
build/port/src. The bench change is a patch of its own
(eco/tb_port_reset.patch) applied after eco/tb_drop.patch. The release's
synthesis gives the reference netlist of the change. The layout is the
stage of release 1.5 (flow/metal.tcl) run on release 1.5's final database
with its own edit list (flow/port_edit.txt), in its own folder
(flow/port.mk). The sign-off configuration (signoff/rroi_port.toml) takes
release 1.3's limits unchanged and holds the layout frozen against release
1.5's.

18.3 RTL
--------

The top forms ``port_rst``, the complement of the synchronizer's output,
and each of the four port flops clears on ``port_rst`` as well as on its
unit's reset. The ring station's ``ID`` value becomes 0x524F4904, whose
revision byte the tie cells hold. No register is added. The port flops are
listed below.

==========================================  ====================  ==================================
Port flop                                   Port                  Cleared by
==========================================  ====================  ==================================
``u_intake.roi_ready``                      ``roi_ready``         ``rst_front`` or ``port_rst``
``u_fetch.u_address.address_valid``         ``axi_arvalid``       ``rst_fetch`` or ``port_rst``
``u_fetch.axi_rready``                      ``axi_rready``        ``rst_fetch`` or ``port_rst``
``u_datapath.u_out.bin_tvalid``             ``bin_tvalid``        ``rst_data`` or ``port_rst``
==========================================  ====================  ==================================

``port_rst`` is high from the second edge after ``rst_n`` falls, so the
port flops clear at the third edge and are low when the fourth samples
them. The units clear at the fourth edge as before. A transfer at the
third edge is still taken by its unit, which is out of reset until the
fourth, and lost with the core state. When ``rst_n`` rises, ``port_rst``
falls one edge before the fan-out resets, and the port flops stay cleared
by their units' resets until the units leave reset, so the outputs rise no
earlier than in release 1.5. ``rst_n`` pulses shorter than the minimum
length are not covered, as before.

18.4 Realization in metal
-------------------------

Each port flop's D input becomes its old next value ANDed with
``core_reset_n``. The synchronizer's flip-flop has QN only, and its QN net
carries ``port_rst``, so an inverter of the nearest spare group gives
``core_reset_n`` and a spare buffer takes it to each side of the block. An
AO22 whose B inputs stay on the group's TIELO serves as the AND, and where
a group's AO22 is in use by release 1.5, a NAND2 and an inverter serve.
The spare cells and ties used are listed below (flow/port_edit.txt).

=====  ============  =========================  =================================================
Group  Cell          Function                   Inputs (release 1.5 nets) and output net
=====  ============  =========================  =================================================
30     ``inv0``      ``core_reset_n``           ``_014286_`` (QN of ``u_reset_sync.stable``), out
                                                ``port_clear_n``
30     ``buf0``      buffer to the east         out ``port_clear_n_east``
29     ``buf0``      buffer to the west         out ``port_clear_n_west``
27     ``nand1``     ``roi_ready`` term         ``_056149_`` (old next value),
                                                ``port_clear_n_west``, out ``port_roi_ready_n``
27     ``inv1``      ``roi_ready`` next value   out ``port_roi_ready_next``, to the flop's D
07     ``ao0``       ``axi_arvalid`` next       ``net8038`` (old next value, after the hold
                     value                      buffers), ``port_clear_n_west``, out
                                                ``port_arvalid_next``
08     ``ao0``       ``axi_rready`` next value  ``_056146_``, ``port_clear_n_west``, out
                                                ``port_rready_next``
24     ``ao0``       ``bin_tvalid`` next value  ``_055627_``, ``port_clear_n_east``, out
                                                ``port_tvalid_next``
26     ``tielo``     revision bit 1             ``spare_g26_low``, to the read multiplexer's
                                                ``_088081_`` pin A1
26     ``tiehi``     revision bit 2             ``spare_g26_high``, to ``_088086_`` pin B1,
                                                freed by bit 0
-      own TIELO     revision bit 0             ``_050786_``, back to ``_088075_`` pin B1 as in
                                                release 1.4
=====  ============  =========================  =================================================

Group 30 lies 6 um from the synchronizer, and each AND lies 8 to 12 um
from its flop. The eastern buffer drives 123 um of wire to group 24, and
the western buffer 128 um to groups 27, 07 and 08. The 8 spare cells come
from six groups. The other 1,046 spare cells, release 1.5's spares among
them, and every other tie are connected as in release 1.5. The TIEHI of
revision bit 1 and the TIELO of bit 2 stay in place with no load. The old
next-value nets keep their drivers and now feed the ANDs alone.

18.5 Routing
------------

The stage reconnects the pins in the edit list, takes the wires off every
net that lost a pin, and routes the changed nets incrementally, with the
global router held to M2 to M5 as in release 1.5. The nets routed again are
listed below (build/port/layout/reports/7_3_layers.rpt).

==============================  =====  ===========================================================
Nets                            Count  Names
==============================  =====  ===========================================================
New                             8      ``port_*``
Lost a pin, wires taken off     13     the TIELO nets of groups 07, 08, 24, 27, 29 and 30, the
                                       old next values ``_056149_``, ``net8038``, ``_056146_``
                                       and ``_055627_``, ``spare_g26_high`` and the ties of
                                       revision bits 1 and 2, ``_050792_`` and ``_050800_``
Gained a pin, wires kept        3      ``_014286_``, ``_050786_`` and ``spare_g26_low``
==============================  =====  ===========================================================

No other net was moved by the router. The detailed router took the western
buffer's vertical run of 45 um, from ``roi_ready`` down to the AXI4 flops,
onto M7, so the fix changes M1 to M7 and V1 to V6, and only the power
layers are kept. Trials that held the global routes to M2 to M4, or gave
the two southern ANDs a buffer of their own (group 19), still took a long
net onto M7, and holding the detailed router under M7 routed 2,039 nets
again. Release 1.5's 264 markers between port pins and the notch of the die
stay as they were.

18.6 New paths
--------------

Every changed net is timed on the fix's extracted parasitics at SS for
setup and at FF for hold, each corner in a session of its own
(build/port/layout/reports/7_4_nets_slow.rpt and 7_4_nets_fast.rpt). The
nets that carry a path are listed below. The tie nets carry none.

==========================  ======  ========  =========  =========
Net                         Cap SS  Slew SS   Setup SS   Hold FF
                            (fF)    (ps)      (ps)       (ps)
==========================  ======  ========  =========  =========
``_014286_``                11.88   155.0     +626.6     +28.4
``port_clear_n``            5.26    91.8      +626.6     +102.6
``port_clear_n_east``       11.56   87.3      +672.2     +102.6
``port_clear_n_west``       19.77   141.8     +626.6     +107.9
``_056149_``                2.06    35.7      +345.1     +45.5
``port_roi_ready_n``        0.67    33.9      +345.1     +45.5
``port_roi_ready_next``     1.42    25.8      +345.1     +45.5
``net8038``                 1.68    34.9      +293.7     +48.6
``port_arvalid_next``       1.75    31.2      +293.7     +48.6
``_056146_``                2.22    37.4      +289.1     +41.9
``port_rready_next``        2.82    43.2      +289.1     +41.9
``_055627_``                1.42    17.5      +306.2     +30.1
``port_tvalid_next``        2.05    33.2      +306.2     +30.1
==========================  ======  ========  =========  =========

The worst setup path through a changed net ends at ``axi_rready`` with
+289.1 ps at SS. The worst paths into ``roi_ready``, ``axi_arvalid`` and
``bin_tvalid`` start at the port inputs ``roi_valid``, ``axi_arready`` and
``bin_tready`` and keep +345.1, +293.7 and +306.2 ps. The path from the
synchronizer through ``core_reset_n`` keeps +626.6 ps. The worst hold, +28.4 ps at FF, is the
synchronizer's own path into ``rst_fetch``, whose QN net gained the
inverter's input. Every changed net's transition is at most 155 ps at SS,
against the 320 ps limit.

18.7 Verification
-----------------

The bench of release 1.6 judges the four port outputs as each rising edge
samples them, from the value held on the falling edge before it, and
fails when any of them is high at the fourth edge after ``rst_n`` falls or
at a later edge while ``rst_n`` is low. The window check of the falling
edges stays as it was. The run ``reset_core`` opens with a directed case in
which every port is open as ``rst_n`` falls: a bin held by ``bin_tready``,
a fill streaming with a beat offered, the next read address held by
``axi_arready`` and ``roi_ready`` high. ``rst_n`` falls a quarter period
after a rising edge. From the third edge on, a descriptor is offered,
``bin_tready`` and ``axi_arready`` rise, and the memory model keeps its
read beats on offer up to the fourth edge, so that every port would hand
over a transfer at the fourth edge if it were high. The case also fails if
any of the four outputs or ``axi_rvalid`` is low as the third edge samples
it, so that it stays the worst case. ``ID`` reads 0x524F4904 in the runs
``ring`` and ``reset_ring,reset_both``, which keeps the bench at 12 runs.
The sign-off runs the bench on the RTL and on the fix's netlist. Each own
check below is also run on a bad input that it must refuse.

================================  ==============================================  ==========================================
Check                             Covers                                          Bad input
================================  ==============================================  ==========================================
``make port-rtl-equivalence``     release 1.6's RTL with ``port_rst`` at 0 and    the RTL untied
                                  the revision at 0x03 against release 1.5's
                                  synthesized netlist, and release 1.5's RTL
                                  against the same netlist
``make port-equivalence``         release 1.6's RTL against its synthesized       a copy of the fix's netlist with
                                  netlist, and that netlist against the fix's     ``bin_tvalid``'s flop on its old next
                                  routed netlist, with release 1.5's spare        value
                                  flip-flops named as their RTL registers
``make port-check-spares``        every pin that the edit moves on its net, and   a used spare input left on its tie, and
                                  every other pin of the 1,054 spare cells on     an unused spare input moved
                                  its release 1.5 net
``make port-check-tie-bits``      the same for every tie cell and the read        revision bit 4's term moved
                                  terms that the ties drive
``make port-check-pins``          the abstract's pins against release 1.1's       ``bin_tvalid`` moved by one track
``make port-bench-release15``     release 1.6's bench on release 1.5's RTL        (itself a bad input: must fail
                                                                                  ``reset_core`` on the four ports at the
                                                                                  fourth edge)
================================  ==============================================  ==========================================

``make port-own-checks`` runs release 1.0's own checks on the release's
build, the scan shift simulation through every chain and the four-state
reset simulation on the fix's routed netlist among them, and then every
check above but the bench. CI runs the release's lock, design and bench,
and both proofs against release 1.5's synthesized netlist.

18.8 Results
------------

Release 1.6's figures are listed below beside release 1.5's. Power,
current and drop are at the sustained workload's activity at TT and
0.70 V, with 3 mW added for each SRAM, and are estimates.

=====================================  ======================================  ======================================
Figure                                 Release 1.5 (run 25)                    Release 1.6 (run 28)
=====================================  ======================================  ======================================
Port outputs at the fourth edge        high if they were high before           low
after ``rst_n`` falls
Power at the workload                  57.14 mW                                57.14 mW (at most 58.0 mW)
Static drop, VDD and VSS               1.18%, 1.01%                            1.18%, 1.01%
Setup slack, func SS                   +74.2 ps                                +74.2 ps
Hold slack, func FF and SS             +8.2 ps, +25.2 ps                       +8.1 ps, +24.2 ps
Changed paths, setup SS and hold FF    +190.5 ps, +16.1 ps or more             +289.1 ps, +28.4 ps or more
Cells placed, design and spares        60,605 and 1,054                        the same cells, of which 8 more spare
                                                                               cells now in use
Spare groups used                      08, 18, 27 and 26                       30, 29, 27, 07, 08 and 24, and the
                                                                               ties of group 26
Nets routed again                      26 (goal at most 26)                    24 (goal at most 24)
Cells added, removed, resized, moved   0, 0, 0, 0                              0, 0, 0, 0
Layers changed                         M1 to M6, V1 to V5                      M1 to M7, V1 to V6
Crossings                              64                                      64
Clock skew, port registers off the     31.2 ps, 12.6 ps                        31.2 ps, 12.6 ps
mean (sign-off, SS)
DRC markers judged, router markers     0, 0                                    0, 0
Samples a cycle, workload cycles       1.637, 31,370                           1.637, 31,370
Latency, grant to bin                  9 cycles                                9 cycles
Lines and branches covered             99.7%, 99.4%                            99.7%, 99.4%
Mutants caught, all and control        96.7%, 100%                             96.7%, 100%
=====================================  ======================================  ======================================

The slack by class (``make port-classes``, each in a session of one
corner) equals release 1.5's within 0.5 ps in every class for setup at SS
and hold at FF. The output class gains 6.7 ps of hold at SS, because
``bin_tvalid``'s data, its worst hold path in release 1.5, now passes the
AND. Power rises by 0.001 mW, since the new cells switch only around the
workload's reset.

19. Release 1.7: grade 1067 with port flops in reset
====================================================

Release 1.7 is speed grade 1067 with the four port flops cleared from the
core reset synchronizer, one ``clk`` edge before the units behind them, as
in release 1.6 (section 18.3), and with revision 0x05 in ``ID``
(0x524F4905). Release 1.2 has no spare cells, so the change cannot be made
in metal. Release 1.7 is release 1.2's RTL with the change, synthesized and
laid out anew by release 1.2's stages, settings and constraints in the same
outline and pins. The figures of this section name the run that made them.

19.1 What stays and what changes
--------------------------------

Release 1.7 keeps the function, cycle counts outside reset, clock,
budgets, outline, pins and pin order of release 1.2. What stays and what
changes is listed below.

=====================================  ===================================  ===================================
Item                                   Release 1.2                          Release 1.7
=====================================  ===================================  ===================================
The four port outputs after            high at the fourth ``clk`` edge      low at the fourth ``clk`` edge
``rst_n`` falls                        if they were high before             and every later one
``ID``                                 0x524F4902                           0x524F4905
``STATUS`` bit 3                       reads 0                              reads 0
Core clock, limits                     0.9375 ns, the grade's               the same
RTL                                    release 1.1's                        release 1.1's with
                                                                            eco/port_reset_1067.patch
Synthesis, layout stages, settings     the grade's                          the same, run anew
Outline, pins, pin order               release 1.1's                        the same (frozen against 1.1)
Sign-off configuration                 rroi-1067                            rroi-port1067
=====================================  ===================================  ===================================

The RTL change (eco/port_reset_1067.patch) is release 1.6's, applied to
release 1.1's RTL, with the ring station's ``ID`` value at 0x524F4905. The
bench change (eco/tb_port_reset_1067.patch) is release 1.6's bench change
applied to release 1.1's bench, with the directed case placed after the
core reset run and the bench's ``ID`` at 0x524F4905. Make applies both after
release 1.1's patches to the release's copy of the sources in
build/port1067/src, whose design description gives ``clk`` the grade's
period (flow/port_1067.mk). The sign-off configuration
(signoff/rroi_port1067.toml) takes the grade's limits unchanged and holds
ports, pins, pin order and outline frozen against release 1.1's final
layout, as release 1.2's does.

19.2 Layout
-----------

The layout runs release 1.2's stages on the new netlist with no setting
changed. Repair at placement rebuffered the scan input of chain 13 with a
pair of inverters, which the floorplan check did not follow, so the check
now follows inverters as it does buffers and takes only scan outputs as the
ends of a chain (scripts/check_floorplan.tcl). The check passes on every
other release's placed layout as before.

The routed worst setup slack by class at SS (``make port1067-classes``, run
30) is listed below beside release 1.2's, rebuilt in the same run.

==============  ==========  ==========
Class           Release     Release
                1.2 (ps)    1.7 (ps)
==============  ==========  ==========
setup unit      +31.0       +43.7
lanes           +43.8       +47.0
sampler         +60.0       +61.7
bin sum         +53.8       +68.4
queue           +42.2       +41.3
fetch           +65.1       +65.7
tiles           +75.4       +66.4
grant loop      +77.9       +83.6
crossbar        +188.7      +197.7
output          +99.2       +63.1
ports           +179.6      +159.3
ring            +493.7      +458.3
SRAM pins       +451.1      +453.1
==============  ==========  ==========

Every class keeps at least 41 ps at the flow's slow-corner timing. The
output class moves with the new placement of the FIFO's clock gates, and
the ports class ends at ``axi_rready`` in both releases.

19.3 Verification
-----------------

The bench of release 1.7 judges the four port outputs as release 1.6's does
(section 18.7), at the grade's period, with the same directed case at the
start of the run ``reset_core``. ``ID`` reads 0x524F4905 in the runs
``ring`` and ``reset_ring,reset_both``. The sign-off runs the bench on the
RTL and on the netlists. Each own check below is also run on a bad input
that it must refuse.

====================================  ==============================================  ==========================================
Check                                 Covers                                          Bad input
====================================  ==============================================  ==========================================
``make port1067-rtl-equivalence``     release 1.7's RTL with ``port_rst`` at 0 and    the RTL untied
                                      the revision at 0x02 against release 1.2's
                                      synthesized netlist, and release 1.2's RTL
                                      against the same netlist
``make port1067-equivalence``         release 1.7's placed netlist against its RTL    (a CI step, with no bad input of its own)
``make port1067-check-floorplan``     the floorplan and scan targets on the placed    a floorplan log at 48.1%, and chain 13
                                      design, with the grade's 48% ceiling            cut at its rebuffered scan input
``make port1067-check-pins``          the abstract's pins against release 1.1's       ``bin_tvalid`` moved by one track
``make port1067-bench-release12``     release 1.7's bench on release 1.2's RTL        (itself a bad input: must fail
                                                                                      ``reset_core`` on the four ports at the
                                                                                      fourth edge)
====================================  ==============================================  ==========================================

``make port1067-own-checks`` runs release 1.0's own checks on the release's
build, the scan shift simulation through every chain and the four-state
reset simulation among them, and then the pins, floorplan and RTL proof
checks above. CI runs the release's lock, design and bench, the RTL proof,
and the flow through placement with its equivalence, early sign-off and
floorplan check.

19.4 Results
------------

Release 1.7's figures are listed below beside release 1.2's. Power,
current and drop are at the sustained workload's activity at TT and
0.70 V, simulated at the grade's clock with 3.42 mW added for each SRAM,
and are estimates.

=====================================  ======================================  ======================================
Figure                                 Release 1.2 (run 18)                    Release 1.7 (run 30)
=====================================  ======================================  ======================================
Port outputs at the fourth edge        high if they were high before           low
after ``rst_n`` falls
Setup slack, func SS                   +44.1 ps                                +51.4 ps
Hold slack, func FF and SS             +6.8 ps, +22.7 ps                       +8.3 ps, +22.9 ps
Scan shift, setup SS                   +551 ps                                 +553 ps
Power at the workload                  72.17 mW                                72.16 mW
Of which SRAMs, leakage                51.50 mW, 1.14 mW                       51.55 mW, 1.14 mW
Static drop, VDD and VSS               1.41%, 1.35%                            1.53%, 1.87%
Synthesized cells, cell area           52,278, 10,519 um2                      51,974, 10,510 um2
Cells in the routed netlist            61,805                                  61,161
Hold delay cells                       3,460                                   3,442
Starting utilization                   46.8% (at most 48%)                     46.7% (at most 48%)
SLVT share (own Vt check)              5.2%                                    4.7%
``clk`` arrival at the registers, SS   284.5 to 314.9 ps                       259.2 to 310.0 ps
``clk`` arrival at the registers, FF   170.3 to 186.7 ps                       155.7 to 185.8 ps
``ring_clk`` arrival, SS and FF        153.5 to 160.1, 86.1 to 89.8 ps         193.3 to 199.3, 109.9 to 115.9 ps
Port registers off the mean (SS)       5.3 ps                                  7.0 ps
Crossings                              63                                      63
DRC markers judged, router markers     0, 0                                    0, 0
Samples a cycle, samples per ns        1.637, 1.746                            1.637, 1.746
Workload cycles, latency               31,370, 9 cycles                        31,370, 9 cycles
Lines and branches covered             99.7%, 99.4%                            99.7%, 99.4%
Mutants caught, all and control        96.7%, 100%                             96.7%, 100%
=====================================  ======================================  ======================================

The arrivals are the own clock check's (``make check-clocks``) on release
1.2's layout, rebuilt in run 30, and on release 1.7's. ``ring_clk`` arrives
about 40 ps later at SS and 24 ps later at FF than in release 1.2, and the
``clk`` registers spread over 50.7 ps at SS against 30.4 ps, so an NPU that
balances its neighbours to release 1.2 balances them again (Integration
Notes, section 16). The port registers, which the budgets count from, lie
within 7.0 ps of their clock's mean.
