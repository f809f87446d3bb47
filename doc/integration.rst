.. ============================================================================
   integration.rst : chip integration notes for rroi
   ============================================================================

================================
kinnow-rroi Integration Notes
================================

1. Design
=========

``rroi`` is the rotated ROI align engine of the detection NPU, delivered as one
flat ASAP7 hard macro. The NPU carries two instances, one per detection head.
Each instance takes descriptors from its head's NMS block, reads the feature
map over its own AXI4 read port to the NoC, and sends pooled bins to the
classifier's matrix engine. Both instances use one set of views. The matrix
engine's operand scheduler expects bins at a fixed offset, which sets the limit
of 14 cycles from grant to port.

The figures below come from the run-08 layout, the last one that went
through a whole sign-off run. Each generated table names its generator.

2. Outline and pins
===================

2.1 Outline and notch
---------------------

The block is an L in a bounding rectangle of 248.886 x 177.660 um. The upper
right quarter, from the inner corner at (124.470, 88.830) to the upper right
corner, is the notch in which the NPU places the NMS block. The notch holds no
row, strap, wire or obstruction of the block. The block keeps its cells 1.08 um
inside every edge of the L, the notch's edges included. Only pins and the wires
that leave them lie in that margin.

The kit's technology LEF has no OVERLAP layer, so the LEF view states the L by
its obstructions. Every routing layer from M1 to M9 is obstructed over the L
and nowhere else, with each pin cut out one spacing wide. A placer still
reserves the whole bounding rectangle given by SIZE. The NMS block must
therefore be placed in the notch as a fixed macro that is allowed to overlap
the bounding rectangle (``place_macro -allow_overlap``), and the overlap check
of the NPU must accept it. A router reads the free notch correctly.

The NMS block must keep its own cells, pins and obstructions 1.08 um clear of
both inner edges of the notch. The ROI pins face that gap, and the chip's
wires land on them from it.

2.2 Signal pins
---------------

Every signal pin is a rectangle 0.024 um wide that reaches 0.192 um into the
block from its edge. The pins are listed below in the order of a walk round
the L: up the west edge, east along the south edge, up the east edge of the
lower leg, up the notch's vertical edge and east along its horizontal edge.
Positions are pin centres along the named axis in block coordinates, and a
run of bits is listed from its first pin to its last. The table is generated
by ``scripts/pin_table.py`` from the LEF view.

======================  ===================  =====  =====  ==========  =========  ==========
Edge                    Pins, first to last  Layer  Along  First (um)  Last (um)  Pitch (um)
======================  ===================  =====  =====  ==========  =========  ==========
west                    scan_en              M4     y      4.236       4.236
west                    scan_in[0:31]        M4     y      4.764       20.748     0.516
west                    scan_out[0:31]       M4     y      21.276      37.260     0.516
west                    ring_clk             M4     y      41.964      41.964
west                    ring_rst_n           M4     y      42.828      42.828
west                    ring_in_valid        M4     y      43.692      43.692
west                    ring_in_data[0:47]   M4     y      44.556      85.068     0.862
west                    ring_out_valid       M4     y      85.932      85.932
west                    ring_out_data[0:47]  M4     y      86.796      127.308    0.862
south                   axi_arvalid          M5     x      5.292       5.292
south                   axi_arready          M5     x      5.676       5.676
south                   axi_araddr[0:39]     M5     x      6.060       21.132     0.386
south                   axi_arlen[0:7]       M5     x      21.516      24.252     0.391
south                   axi_arsize[0:2]      M5     x      24.636      25.404     0.384
south                   axi_arburst[0:1]     M5     x      25.788      26.172     0.384
south                   axi_arid[0:2]        M5     x      26.556      27.324     0.384
south                   axi_arcache[0:3]     M5     x      27.708      28.908     0.400
south                   axi_arprot[0:2]      M5     x      29.292      30.060     0.384
south                   axi_rvalid           M5     x      30.444      30.444
south                   axi_rready           M5     x      30.828      30.828
south                   axi_rdata[0:255]     M5     x      31.212      129.948    0.387
south                   axi_rresp[0:1]       M5     x      130.332     130.716    0.384
south                   axi_rlast            M5     x      131.100     131.100
south                   axi_rid[0:2]         M5     x      131.484     132.300    0.408
east                    bin_tvalid           M4     y      2.412       2.412
east                    bin_tready           M4     y      3.276       3.276
east                    bin_tdata[0:63]      M4     y      4.188       58.716     0.866
east                    bin_tuser[0:30]      M4     y      59.580      85.548     0.866
east                    bin_tlast            M4     y      86.412      86.412
notch, vertical edge    clk                  M4     y      89.820      89.820
notch, vertical edge    roi_valid            M4     y      91.452      91.452
notch, vertical edge    roi_ready            M4     y      92.748      92.748
notch, vertical edge    roi_data[0:63]       M4     y      94.044      175.020    1.285
notch, horizontal edge  rst_n                M5     x      125.484     125.484
notch, horizontal edge  roi_data[64:127]     M5     x      127.404     245.964    1.882
======================  ===================  =====  =====  ==========  =========  ==========

2.3 NMS-side pin order
----------------------

The NMS block sees the ROI port on both inner edges of the notch. On the
vertical edge (x = 124.470 um) ``clk``, ``roi_valid``, ``roi_ready`` and
``roi_data[0]`` to ``roi_data[63]`` rise from the inner corner upward, bit 0
lowest. On the horizontal edge (y = 88.830 um) ``rst_n`` and ``roi_data[64]``
to ``roi_data[127]`` run from the inner corner eastward, bit 64 nearest the
corner. The NMS block's own pins should follow the same order to keep the
connecting wires straight.

2.4 Layers
----------

The block routes signals on M1 to M7 and its grid on M8 and M9. The chip must
route no wire over the block on M1 to M9, which the obstructions enforce. The
NPU's Pad layer runs over the block (section 7). The AXI4 master has no write
channels, and the chip ties the read-address fields that the block lacks
(lock, QoS, region) to 0.

3. Clocks
=========

3.1 Clocks and insertion delay
------------------------------

``clk`` is the 937.5 MHz LPDDR5X-7500 command clock, which also clocks the NPU
memory fabric. It enters on the notch's vertical edge next to the inner
corner. ``ring_clk`` is the 100 MHz register-ring clock, asynchronous to
``clk``, and enters on the west edge. No clock leaves the block.

The insertion delay of each clock from its pin to the block's registers is
listed below, from the final timing reports of the run-08 layout (one session
for each corner, extracted parasitics, a BUFx4 driver on the clock pin). The
spread of the port registers around their clock's mean is 18 ps or less at
every corner.

============  ======  ====================  ===========
Clock         Corner  Registers (ps)        Mean (ps)
============  ======  ====================  ===========
``clk``       SS      289.8 to 308.3        294.8
``clk``       TT      211.6 to 227.3        217.1
``clk``       FF      168.1 to 182.8        174.0
``ring_clk``  SS      171.0 to 177.3        173.5
``ring_clk``  TT      123.8 to 130.7        126.5
``ring_clk``  FF      97.9 to 104.9         100.5
============  ======  ====================  ===========

The SRAMs are clocked earlier than the registers, from 257.8 ps at SS. The
Liberty views state each clock pin's inner insertion as a clock tree path,
whose earliest end is that of an SRAM. At a clock slew of 40 ps they give
the values below.

============  ======  =============  =============
Clock         Corner  Earliest (ps)  Latest (ps)
============  ======  =============  =============
``clk``       SS      253.8          297.5
``clk``       FF      157.7          180.0
``ring_clk``  SS      152.4          166.8
``ring_clk``  FF      91.6           102.3
============  ======  =============  =============

3.2 Balancing the port registers
--------------------------------

The port budgets of section 4 count from the mean clock arrival at the block's
port registers. The chip's clock tree must deliver the clock to the port
registers of the NMS block, the NoC router and the matrix engine at that mean,
which is the block's own clock pin arrival plus the mean of the table in
section 3.1.

The chip must time the block's ports with its propagated clock tree. With
ideal clocks the timer shifts the block's clock pin by the earliest inner
arrival for capture, which is an SRAM's, and the input setup slack then reads
about 41 ps better at SS and 16 ps better at FF than with the registers'
mean, as the run record of the hand-off views shows.

4. Port timing budgets
======================

Each interface has the external delay below, outside the block, in each
sign-off mode. The minimum delay is 0 for every port. The budgets count from
the mean clock arrival of section 3.2, and assume a BUFx4_ASAP7_75t_R driver
and a 5 fF load on every port. The block meets them in both modes at SS and
FF.

=====================================  =========  ========  =========  ================
Ports                                  Clock      ``func``  ``shift``  Source
=====================================  =========  ========  =========  ================
``roi_*``                              ``clk``    380 ps    380 ps     NMS block
``axi_*``                              ``clk``    470 ps    470 ps     NoC router
``bin_*``                              ``clk``    420 ps    420 ps     matrix engine
``ring_in_*``, ``ring_out_*``          ring       4 ns      4 ns       ring neighbours
``scan_in[0]``, ``scan_out[0]``        ring       380 ps    4 ns       tester
``scan_in[31:1]``, ``scan_out[31:1]``  ``clk``    380 ps    4 ns       tester
``rst_n``, ``ring_rst_n``              own clock  0 ps      0 ps       reset controller
=====================================  =========  ========  =========  ================

In ``func`` ``clk`` runs at 1.0666 ns with 28 ps of setup and 8 ps of hold
uncertainty, and ``ring_clk`` at 10 ns with 300 ps and 8 ps. In ``shift`` both
clocks run at 10 ns with 300 ps and 8 ps, and the functional ports keep their
functional budgets.
Each reset input is bounded to 1.0 ns from the pin to its synchronizer, with
no hold check, since it comes with no clock. The Liberty views hold a setup
arc against the clock in its place, so the chip's constraints must restate
the bound. The ``scan_en`` pin is held
static by the tester in both modes.

5. Resets
=========

``rst_n`` resets the core and the AXI4 interface, and ``ring_rst_n`` the ring
station. Both are active low and asynchronous at the pins, and each is
synchronized in its own domain. Both clocks must run while either reset is
asserted. The minimum lengths are listed below.

================  ==============================================================
Reset             Minimum low time
================  ==============================================================
``rst_n``         8 ``clk`` cycles and 6 ``ring_clk`` cycles, whichever is longer
                  (64 ``clk`` cycles at the functional clocks)
``ring_rst_n``    4 ``ring_clk`` cycles
================  ==============================================================

A core reset alone clears the queue, the passes, the tile slots, the fetch
state, the fill buffers, the output FIFO, the map-applied flag, the sticky
error bit and the commit acknowledge. Bins still in the FIFO are lost. The NoC
port of the instance must be reset with ``rst_n``, so that no beat of an
earlier burst arrives after the reset. The ring keeps its held registers, and
a pending commit is served once the core is out of reset. Otherwise no map is
applied after the reset, and the ring master writes ``COMMIT`` again.

A ring reset alone clears the station and the ring side of the commit
handshake. The held registers keep their values, and the core keeps its
configuration and its traffic. A commit that the core has not yet copied is
dropped, and one already copied stays applied.

At power-up both resets are asserted with both clocks running, and they may
be released in any order. The ring master then writes ``MAP_SIZE``,
``BASE_LO``, ``BASE_HI`` and ``GROUPS``, which hold unknown values until
written, writes ``COMMIT`` with bit 0 set, and reads ``STATUS`` until bit 0 is
0 and bit 1 is 1. ``roi_ready`` rises only after that. The cycle counts seen at
the ports are given in the Interface Specification, section 7.

6. Register ring
================

Each instance is one station of the NPU's register ring, with ``ring_in_*``
and ``ring_out_*`` on the west edge. A station registers each word and passes
it on one ``ring_clk`` cycle later, so a word leaves two cycles after it
arrives. The ring has no back-pressure. A word reaches the station that it
addresses when its hop field equals the number of stations between the ring
master and that station. The first station after the master is hop 0, the
next hop 1, and so on. Every station delays every word alike, so read
responses return in the order of the requests. The word format and the
registers are given in the Interface Specification, sections 5 and 6.

7. Power
========

7.1 Supply pins
---------------

The supplies are ``VDD`` and ``VSS``. Their pins are the block's M9 straps,
listed below. The straps run north to south in VDD and VSS pairs every
12.5 um. Those of the left leg reach the top of the block, and those east of
the inner corner end at the top of the lower leg. The table is generated by
``scripts/pin_table.py`` from the LEF view.

===  =====  ==========  ================  ======  ============  ===========  ==========
Net  Layer  Width (um)  y (um)            Straps  First x (um)  Last x (um)  Pitch (um)
===  =====  ==========  ================  ======  ============  ===========  ==========
VDD  M9     2.000       1.071 to 176.589  8       25.800        113.300      12.5
VDD  M9     2.000       1.071 to 87.830   10      125.800       238.300      12.5
VSS  M9     2.000       1.071 to 176.589  9       22.200        122.200      12.5
VSS  M9     2.000       1.071 to 87.830   10      134.700       247.200      12.5
===  =====  ==========  ================  ======  ============  ===========  ==========

7.2 Feed from the NPU
---------------------

The NPU must feed the block from its redistribution straps on the kit's Pad
layer, as below. The block's static drop limit of 3% per rail is counted from
these landings down to the cell rails, and the drop in the Pad straps and the
bumps above them is the NPU's own share.

=======  ==========================  ==========================================
Net      Pad strap centres (um)      Straps over the block
=======  ==========================  ==========================================
VDD      y = 12.5 + 50j              4 (j = 0 to 3), each 10 um wide
VSS      y = 37.5 + 50j              3 (j = 0 to 2), each 10 um wide
=======  ==========================  ==========================================

The Pad straps run east to west over the block, VDD and VSS alternating. A V9
array must stand at every crossing of a Pad strap with an M9 strap of the same
net, which gives a landing every 12.5 um along each Pad strap. Any other feed,
such as bumps on M9, changes the drop and needs a new analysis of the block.
The Pad straps over the notch belong to the NMS block.

7.3 Current on each rail
------------------------

The table below holds the block's current on each rail for the NPU's own drop
analysis. The integrator replaces its figures with those of the ir tables of
the next whole sign-off. The current figures come from the sign-off's ir check
alone, fed at the Pad-strap landings, on the run-08 layout with the dense
workload at TT and 0.70 V. They rest on the SRAM's typical-only Liberty view
and the 3 mW added for each SRAM, so they are estimates.

=====  ============  ===============  ====================================
Rail   Current (mA)  Worst drop       Source
=====  ============  ===============  ====================================
VDD    89.7          6.71% (47.0 mV)  ir check, Pad landings, run-08 layout
VSS    89.7          4.27% (29.9 mV)  ir check, Pad landings, run-08 layout
=====  ============  ===============  ====================================

8. Scan
=======

The block has 32 scan chains, with ``scan_in[31:0]``, ``scan_out[31:0]`` and
``scan_en`` on the west edge. Chain 0 holds the ``ring_clk`` flip-flops and
chains 1 to 31 the ``clk`` flip-flops, at most 600 each. In the run-08 layout
chain 0 has 165 flip-flops, chains 1 to 30 have 453 and chain 31 has 448.

To shift, the tester holds ``scan_en`` at 1, which also opens every clock
gate, and runs both clocks at 100 MHz. ``scan_in`` changes away from the
rising edge of its chain's clock, and ``scan_out`` is sampled before the next
one. A bit applied before rising edge k leaves ``scan_out`` after edge
k + L - 1 for a chain of L flip-flops. The kit's scan flip-flops have an
inverting output only, so the bit leaves inverted when L is odd. ``scan_en``
is 0 in functional operation, where ``scan_out`` follows the last flip-flop of
each chain and carries no meaning.

9. Hand-off views
=================

``make views`` builds the hand-off views from the final layout into
build/views/, and ``make read-views`` reads each of them once as an integrator
would, as its run record describes. The views are listed below.

==================  ===========================  =====================================================
View                File                         Content
==================  ===========================  =====================================================
GDS                 ``rroi.gds``                 layout merged with the kit's cells; the SRAM
                                                 ``fakeram_256x64`` has no layout in the kit and is an
                                                 empty cell placed eight times
LEF                 ``rroi.lef``                 abstract: SIZE, signal pins, M9 supply pins,
                                                 obstructions over the L on M1 to M9
Liberty, slow       ``rroi_ss.lib``              timing model at SS, 0.63 V, 100 C
Liberty, fast       ``rroi_ff.lib``              timing model at FF
Netlist             ``rroi.v``                   final netlist with the scan chains stitched, without
                                                 taps, decaps and fillers
SPEF, slow          ``rroi_ss.spef``             parasitics of the final layout for SS
SPEF, fast          ``rroi_ff.spef``             parasitics of the final layout for FF
SDC                 ``rroi_func.sdc``,           constraints of the ``func`` and ``shift`` modes, written
                    ``rroi_shift.sdc``           flat with the budgets resolved on the routed tree
==================  ===========================  =====================================================

Each Liberty view was written in a session with its corner alone loaded and
without a port driver, so that the chip counts its own. The kit has one set of
extraction rules, so both SPEF files hold the same parasitics. The SRAM has a
typical Liberty view only, and every figure of the views that rests on it is
an estimate.

10. Open items
==============

The items below were open at the run-08 layout. The integrator completes the
list.

=====  ===================================================================================
Item   State
=====  ===================================================================================
1      The GDS holds the notch's placement blockage as a box on the unmapped layer 31/0.
       The GDS merge must leave placement blockages out.
2      Static drop is over the 3% limit on both rails (section 7.3).
3      The sustained-workload throughput is below its target of 1.6 samples per cycle.
4      The rail currents of section 7.3 are to be replaced from the next sign-off.
5
=====  ===================================================================================
