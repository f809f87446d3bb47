.. ============================================================================
   25_release15.rst : release 1.5 metal fix and sign-off
   ============================================================================

==========================================
Run 25: release 1.5, metal-only fix
==========================================

1. Result
=========

Release 1.5 (eco/drop_flag.patch and eco/tb_drop.patch on release 1.4's
copy, flow/metal.mk) was made on release 1.4's final layout by one scripted
stage and signed off. The whole sign-off (``signoff run
signoff/rroi_metal.toml -j 8 --out build/signoff/rroi-metal --record``, 22
minutes) ran at commit 16b3ac9 on the layout of the flow of commit 8ea0e02,
which 16b3ac9 does not change, and wrote the rroi-metal rows of
runs/signoff.csv. It ended::

    PASS  frozen       13 of 13 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS rroi-metal: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The frozen check found 0 cells added, removed, resized or moved, 0 changes
to ports, pins, pin order, outline, placement, clock tree and base layers,
0 changes on M7, V6, V7, M8, V8 and M9, and 26 nets routed again against
the goal of at most 26. Power is 57.14 mW against at most 58.0 mW, and the
workload took exactly 31,370 cycles. The own checks on the release's build
(``make metal-own-checks``) passed 6 of 6 and 5 of 5, and each of their bad
inputs (``make metal-own-checks-bad``) was refused, 6 of 6 and 6 of 6, the
last being release 1.5's bench on release 1.4's RTL.

2. Trials
=========

The edit list was run on copies of release 1.4's final database, four
threads each, before the stage was committed. The nets and layers changed
were read with scripts/metal_layers.py against release 1.4's final DEF.

=====  ===================================================  ====  ======================
Trial  Routing                                              Nets  Layers changed
=====  ===================================================  ====  ======================
A      every touched net loses its wires, M2 to M7          27    M1 to M7, V1 to V6
B      only nets that lost a pin lose their wires, M2-M7    27    M1 to M7, V1 to V6
C, D   as B, detailed routing held to M4 or M5              -     stopped: 24,000 to
                                                                  44,000 markers
E      as B, global routing held to M2 to M4                26    M1 to M7, V1 to V6
F      as B, global routing held to M2 to M5                26    M1 to M6, V1 to V5
=====  ===================================================  ====  ======================

Trials A and B read the fetch unit's reset from ``net4747``, the not-reset
buffer of 60 loads, which the router then rerouted in half. The committed
edit reads the fetch unit's true reset ``_037678_`` (an inverter of 9 loads
beside group 08), which also saves an inverter, and so has 26 nets. Holding
the detailed router under M7 made it report every upper-layer wire of the
block, so only the global router is held. With M2 to M4 the detailed router
still took the long link up to M7, and with M2 to M5 it stayed at M6 with
one via, so the committed stage is trial F, which the make run reproduced
byte for byte.

3. Fix record
=============

The spares used, the release 1.4 nets taken, the polarity of each new net
and the map of each RTL register to its spare are listed in Specification
section 17.3 and in flow/metal_edit.txt. The nets routed again are::

    nets routed again: 26
      8 new:            metal_drop_taken_n, metal_drop_next, metal_drop_event,
                        metal_drop_hold, metal_drop_sticky_next,
                        metal_drop_sticky, metal_drop_meta, metal_drop_seen
      8 lost a pin:     spare_g08_low, spare_g08_high, spare_g18_low,
                        spare_g27_low, spare_g27_high, spare_g26_low,
                        _050807_, _050786_
      10 gained a pin:  _016074_, _056201_, _037678_, _016220_, _014279_,
                        spare_g26_high, spare_g08_dff0_scan_out,
                        spare_g27_dff0_scan_out, spare_g26_dff0_scan_out,
                        spare_g26_dff1_scan_out
    special nets: unchanged
    layers changed: M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
    layers unchanged: M7 M8 M9 V6 V7 V8 V9 Pad

The router moved no net that the edit did not touch. Each changed net's
capacitance, transition and slack at SS and hold at FF are in
Specification section 17.5. The worst transition is 140.1 ps at SS on the
fetch reset ``_037678_``, and the worst new path keeps +190.5 ps of setup
at SS and +16.1 ps of hold at FF.

The fix is drawn on release 1.4's layout in doc/images/rroi_metal_fix.png
(``make metal-picture``).

4. Equivalence
==============

A single job of the equivalence checker, the fix's routed netlist against
release 1.5's RTL with release 1.4's synthesis stages as hints, ended
undecided after about ten minutes with 4,758 registers of the golden
unpaired. The committed proof takes two steps of about ten seconds each
(tools/README.rst, section 10): the RTL against its synthesized netlist,
and that netlist against the fix's, with the four used spare flip-flops
named as the RTL registers that the edit list maps to them. Both end
equivalent, and a copy with STATUS bit 3's term on its TIELO ends
not equivalent. Release 1.5's RTL with bit 3's term at 0 and the revision
at 0x02 is equivalent to release 1.4's, and the untied RTL is not.

5. Bench
========

The bench patch passes 16 of 16 bench items on release 1.5's RTL, and its
12 runs pass on the fix's routed netlist in the sign-off's gate simulation,
each from four start states. On release 1.4's RTL it
fails 4 of 16 (``make metal-bench-release14``): test=errors reads STATUS
0x6 where 0xC is expected, test=ring reads ``ID`` 0x524F4902, and the reset
runs read bit 3 as 0 after a drop. The sign-off's mutants caught 29 of 30,
the survivor being every release's clock gate test enable stuck at 1. One
drawn mutant fell in the new logic (``!beat_kept`` inverted in
``drop_event``) and was caught. Six mutants of the new logic written by
hand, among them the commit clearing before the drop sets, were each caught
by the bench. A second draw of the mutants with seed 2 caught 24 of 30;
its 10 survivors lie in logic older than release 1.5 and survive release
1.4's bench too.

6. Not checked
==============

The bench cannot see in which cycle a commit applies, so the same-cycle
case rests on a sweep of 40 offsets in which bits 2 and 3 must end alike.
Drops are injected only while the read port is quiet. The drop after
``rst_n`` is taken when ``axi_rready`` rises, 6 cycles after the reset
ends, and that delay is not bounded by a check. Bits 2 and 3 can disagree
for one ring cycle after a change, which no check judges (Interface
Specification, section 6.1).
