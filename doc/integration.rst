.. ============================================================================
   integration.rst : chip integration notes for rroi
   ============================================================================

================================
kinnow-rroi Integration Notes
================================

1. Instances
============

The NPU carries two instances of ``rroi``, one per detection head. Each
instance takes descriptors from its head's NMS block, reads the feature map over
a separate AXI4 port to the NoC, and sends pooled bins to the classifier's
matrix engine. The two instances are identical hard macros with one set of views. The
matrix engine's operand scheduler expects bins at a fixed offset, which sets the
latency limit of 14 cycles from grant to port.

2. Clocking
===========

``clk`` is the 937.5 MHz LPDDR5X-7500 command clock, which also clocks the NPU
memory fabric, and enters at the inner corner of the notch. ``ring_clk`` is the
100 MHz register-ring clock and is asynchronous to ``clk``. No clock leaves the
block. The port budgets of the Interface Specification, section 1, count from
the mean clock arrival at the block's port registers. The chip's clock tree
balances the port registers of the NMS block, the NoC router and the matrix
engine to that arrival.

3. Register ring
================

Each instance is one station on the NPU's register ring, with ``ring_in_*``
and ``ring_out_*`` on the west edge. A station passes a word on two ring
cycles after it appears at its input, and has no back-pressure. A word reaches
the station that it addresses when its hop field equals the number of stations
between the ring master and that station. If the instance of head 0 follows
the master directly and the instance of head 1 follows it, they are addressed
with hop 0 and hop 1. Read responses return to the master in the order of the
requests. The word format and the registers are given in the Interface
Specification, sections 5 and 6.

4. Reset sequencing
===================

At power-up, both resets are asserted with both clocks running, ``rst_n`` for
at least 64 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk``
cycles. The NoC port of each instance must be reset with its ``rst_n``. The
resets may be released in any order. The ring master then brings up each
instance:

1. It writes ``MAP_SIZE``, ``BASE_LO``, ``BASE_HI`` and ``GROUPS``, which hold
   unknown values until written.
2. It writes ``COMMIT`` with bit 0 set.
3. It reads ``STATUS`` until bit 0 is 0, and then checks that bit 1 is 1.

``roi_ready`` rises only after that, and the NMS block may offer descriptors
before. After a core reset alone the held registers still hold the map, and a
single ``COMMIT`` write applies it again. A ring reset alone leaves the core
running, and the master needs to act only if a commit was pending.

5. Physical abstract
====================

The block is an L. Its bounding rectangle is 1.4 times as wide as it is high,
and the upper-right quarter is notched out for the NMS block. The bounding
rectangle is 248.886 x 177.660 um, with the inner corner of the notch at
(124.470, 88.830). The LEF view
gives the bounding rectangle as its size and the L as an OVERLAP outline, so
the NMS block can be placed in the notch. The notch holds no rows, straps or
wires of the block.

The pins sit on the edges below, facing their partner blocks.

=================================  ==============================================
Interface                          Edge
=================================  ==============================================
ROI descriptors (``roi_``)         both inner edges of the notch, toward the NMS
AXI4 read master (``axi_``)        south edge, toward the NoC router
Pooled bins (``bin_``)             east edge of the lower leg, toward the
                                   matrix engine
Register ring (``ring_``)          west edge
Scan (``scan_``)                   west edge
``clk``, ``rst_n``                 inner corner of the notch
=================================  ==============================================

The block routes signals on M1 to M7 and power on M8 and M9. The chip routes
no wire over the block. The AXI4 master has no write channels, and the chip
ties the read-address fields that the block lacks (lock, QoS, region) to 0.

6. Power feed
=============

``VDD`` and ``VSS`` are brought to the block's M9 straps. The block's IR-drop
analysis assumes bumps on a 50 um pitch on M9 over the block, alternating VDD
and VSS in a checkerboard, with each bump on the nearest M9 strap of its net.
The block's limit of 3% static drop per rail covers the block's grid from M9 down
to the cell rails, at the workload's power with each SRAM at 3 mW. The drop in
the package and bumps is the chip's to budget. The sign-off run records the
block's power in runs/.

7. Scan
=======

The block has 32 scan chains, with ``scan_in[31:0]``, ``scan_out[31:0]`` and
``scan_en`` on the west edge. Chain 0 is clocked by ``ring_clk`` and chains 1
to 31 by ``clk``. Each chain holds at most 600 flip-flops. Shift runs both
clocks at 100 MHz with ``scan_en`` at 1. ``scan_en`` is 0 in functional
operation and also opens the block's clock gates during shift.

8. Hand-off views
=================

``make views`` builds the hand-off views from the final layout into
build/views/. The views are listed below.

==================  ===========================  =====================================================
View                File                         Content
==================  ===========================  =====================================================
GDS                 ``rroi.gds``                 layout, merged with the kit's cells and SRAMs
LEF                 ``rroi.lef``                 abstract with the L outline, pins and obstructions
Liberty, slow       ``rroi_ss.lib``              timing model at SS, 0.63 V, 100 C
Liberty, fast       ``rroi_ff.lib``              timing model at FF
Netlist             ``rroi.v``                   final netlist with scan stitched
SPEF                ``rroi.spef``                parasitics extracted from the final layout
SDC                 ``rroi_func.sdc``,           constraints of the func and shift modes
                    ``rroi_shift.sdc``
==================  ===========================  =====================================================

The SRAM's Liberty view has a typical corner only, and any timing figure in the
block's Liberty views that rests on it is an estimate.
