.. ============================================================================
   23_release14_first.rst : release 1.4 first layout and sign-off
   ============================================================================

==============================================
Run 23: release 1.4, spare groups, first build
==============================================

1. Result
=========

Release 1.4 (eco/tie_bits.patch on release 1.3's copy, flow/spare.mk) was
synthesized, given its spare groups, clocked, routed, hold-repaired by its
ECO stage and signed off on its first full layout. The whole sign-off
(``signoff run signoff/rroi_spare.toml -j 8 --out build/signoff/rroi-spare
--record``, 30.3 minutes) ran at commit 843c07c on the layout of the flow of
commit cf7b5cf, which 843c07c does not change, and wrote the rroi-spare
rows of runs/signoff.csv. It ended::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS rroi-spare: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

Power is 57.14 mW against at most 58.0 mW, and the workload took exactly
31,370 cycles. The mutants check keeps the survivor that every release has,
a clock gate's test enable stuck at 1. The own checks on the release's build
(``make spare-own-checks``) passed 6 of 6 and 7 of 7, and each of their bad
inputs (``make spare-own-checks-bad``) was refused, 6 of 6 and 7 of 7.

2. Spare placement
==================

The spare stage was first run with every tile of the 10 by 7 grid that rows
cover for a quarter or more, which gave 55 groups and left the top-left
corner of the rows 25 um from a group. Tiles covered for half or more,
with a farthest-point pass to an 18 um reach, then took 63 groups, since
that pass places each new group at a corner of the rows. The committed
stage takes the tiles covered for 40% or more (44 groups) and adds groups
by a greedy cover of the rows still out of reach (18 groups), 62 in all.
The farthest row point from a group centre is listed for each rule.

==========================================  ======  ===============
Rule                                        Groups  Farthest row
==========================================  ======  ===============
Tiles covered 25% or more                   55      25.1 um
Tiles covered 40% or more                   44      63.9 um
Tiles covered 50% or more                   34      63.9 um
Tiles 50%, farthest-point pass to 18 um     63      17.9 um
Tiles 40%, greedy cover to 18 um            62      17.9 um
==========================================  ======  ===============

3. Tree builds
==============

The tree was built three times on the same placed database before routing.
The estimate is the workload power of the tree stage's netlist at TT
(``make spare-power-estimate``), which routing waits for under 57.5 mW, and
hold is the stage's worst hold slack in ps on placement parasitics.

=====  =================================================  ========  =======  =============  ======
Build  Spare flip-flops' clocks, leaf buffers             Estimate  Clock    Spares' share  Hold
=====  =================================================  ========  =======  =============  ======
1      balanced by the tree builder as sinks              58.74 mW  6.32 mW  0.465 mW       +6.9
2      taken off for the build, put on the nearest        57.94 mW  5.52 mW  0.295 mW       -3.4
       ungated register leaf after it
3      as 2, ungated leaf buffers sized to their loads,   57.41 mW  4.96 mW  0.270 mW       +6.5
       then setup and hold repaired
=====  =================================================  ========  =======  =============  ======

In build 1 the ``clk`` tree grew from release 1.3's 1,941 buffers by about
470, since each group lies apart from the ungated registers and the builder
balanced it. In build 2 the spares first went to the nearest ungated leaf of
any kind. A leaf of clock gates alone arrives about 50 ps early, and 31 scan
links into and out of spares failed hold by up to 87 ps. Restricted to
leaves with registers, two links remained at -3.4 and -0.8 ps. Release 1.4's
netlist alone, without spares, gave a tree of 2,048 buffers against release
1.3's 1,941, and the ungated leaves drew 1.80 mW against 1.50 mW. Each
ungated leaf carries about five registers or gates behind a BUFx12 or
BUFx12f, so in build 3 each took the smallest of BUFx4f, BUFx6f and BUFx8
within 3 ps of its built arrival and 45 ps of slew (164 of 199), and the
finish step repaired setup and hold as the tree stage does, with 264 hold
buffers.

4. Hold after routing
=====================

The global route stage repaired hold to +10.0 ps on its own parasitics. The
extracted layout then ended the grant loop class at -1.4 ps at FF, on the
scan input of ``u_arbiter.g_bank[7].wdata[23]``, the first flip-flop of
chain 1, fed from ``scan_in[1]`` through its port buffer. Its clock arrives
at 172.3 ps behind a gate, 24.6 ps after the 147.7 ps from which the port's
input delay counts. The path timed on the global route database and on the
routed one, at FF, is listed below.

=================================  =============  ========
Figure                             Global route   Routed
=================================  =============  ========
Reference arrival of the port      156.9 ps       147.7 ps
Port buffer ``scan_in_buffer_1``   40.3 ps        25.8 ps
Capture clock at the flip-flop     180.5 ps       172.3 ps
Hold slack                         +15.6 ps       -1.4 ps
=================================  =============  ========

The clocks moved together to within 1 ps, and the margin went on the data
side: the stitch places the port buffer at the first flip-flop, with the
long wire from the pin at its input, whose estimate slowed the buffer by
14.5 ps. Release 1.3's +0.9 ps path has the same form. The hold ECO stage
(flow/hold_eco.tcl) found one end under its 4 ps floor and gave it one
HB1xp67::

    end                                       hold FF  setup SS  after FF  cells
    u_arbiter.g_bank[7].wdata[23]$_DFF_P_/SI     -1.3     519.3       9.2      1

The routed hold classes at FF then ran from +7.8 ps (fetch) to +30.4 ps
(SRAM pins), and the grant loop class ended at +9.2 ps.

5. Equivalence with spares
==========================

The placed netlist was first run with the equivalence checker's own setting
for spare registers. The checker refused the job: the setting needs a rule
on the reset of every register, and each of its three rules refused the
candidate because 14,342 of its 14,657 storage cells have no reset
(tools/README.rst, section 9). The committed job proves the placed netlist
with the 124 spare flip-flops in it and the registers not paired one to one
(equivalent, with 14,565 storage cells in the golden and 14,657 in the
candidate), and lists the spare flip-flops beside the report.

6. Not checked
==============

The spare flip-flops' clocks are attached after the tree is built, so their
clock arrival is that of their leaf and not balanced by the builder. The
worst clock-pin slew of the tree, 35.2 ps at TT, is at ``spare_g57_dff1``,
72 um from its leaf's nearest register. No metal-only fix was made on this
layout.
