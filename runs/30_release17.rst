.. ============================================================================
   30_release17.rst : release 1.7, grade 1067 with the port reset fix
   ============================================================================

===================================================
Run 30: release 1.7, grade 1067 with the port clear
===================================================

1. Cause
========

Release 1.2, the only part at 1066.7 MHz, carries the port reset fault that
release 1.6 mends at 937.5 MHz (Specification, section 18.1): its four port
flops clear at the fourth ``clk`` edge after ``rst_n`` falls, together with
their units, so that edge can still hand over a transfer that is lost.
Releases 1.0 to 1.5 carry it too and are withdrawn (Release Notes).
Release 1.2 has no spare cells, so the grade cannot be mended in metal.

2. Fix
======

Release 1.7 is release 1.2's RTL with release 1.6's RTL change
(eco/port_reset_1067.patch, revision 0x05) and bench change
(eco/tb_port_reset_1067.patch), synthesized and laid out anew by release
1.2's stages, settings and constraints, none of them changed
(flow/port_1067.mk). Its sign-off configuration takes the grade's limits
and holds ports, pins, pin order and outline frozen against release 1.1,
as release 1.2's does. The commits are effbe3c and 6bf2567.

3. Layout
=========

The layout ran once, at the flow's pinned thread count, from synthesis to
views. Synthesis gave 51,974 cells (release 1.2: 52,278). The legal
placement read +53.8 ps at SS with ideal clocks (release 1.2 in run 17:
+51.0 ps), and the routed flow timing +41.3 ps at SS and +9.4 ps of hold at
FF, with no overflow and the 264 router markers between port pins and the
notch that every release has. Release 1.2's layout was rebuilt beside it
from the same checkout for the comparison by class, with the same slack by
class as run 17.

The floorplan check failed on the first placed layout::

    FAIL 32 chains from scan_in to scan_out, every flip-flop on one: 6445
    found, such as {chain 1 ends at {}} ...
    FAIL one clock per chain, ring_clk on chain 0: 2 found, such as
    {chain 13 on {}} {chain 20 on {}}

Repair at placement had rebuffered the scan input of chain 13 with a pair
of inverters (``rebuffer4948`` ahead of ``scan_in_buffer_13`` and
``rebuffer4949`` after it), and the check followed buffers only. Following
inverters too then took the functional inverters on flop outputs to ports
such as ``ring_out_valid`` as chain ends, so the check now follows buffers
and inverters and takes only scan outputs as ends. It passes on release
1.7's, release 1.0's and release 1.4's placed layouts, and a copy of release
1.7's with ``rebuffer4949``'s input moved to chain 12's scan input fails::

    FAIL 32 chains from scan_in to scan_out, every flip-flop on one: 918
    found, such as {chain 12 ends at {...}} {chain 13 ends at {}} ...

The scan shift simulation through all 32 chains passed on the routed
netlist (714 cycles), so the chains shift through the inverter pair.

4. Sign-off
===========

The whole sign-off (``signoff run signoff/rroi_port1067.toml -j 8 --out
build/signoff/rroi-port1067 --record``, 30 minutes, 12.3 GB at most) ran on
the tree of commit 6bf2567 and wrote the rroi-port1067 rows of
runs/signoff.csv. It ended::

    PASS  frozen       4 of 4 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rroi-port1067: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

The figures beside release 1.2's are listed below.

==============================  ==================  ==================
Figure                          Release 1.2 (18)    Release 1.7 (30)
==============================  ==================  ==================
Setup, func SS                  +44.1 ps            +51.4 ps
Hold, func FF and SS            +6.8, +22.7 ps      +8.3, +22.9 ps
Setup, shift SS                 +551 ps             +553 ps
Power at the workload           72.17 mW            72.16 mW
Static drop VDD, VSS            1.41%, 1.35%        1.53%, 1.87%
Synthesized cells, cell area    52,278, 10,519 um2  51,974, 10,510 um2
Hold delay cells                3,460               3,442
Crossings                       63                  63
Workload cycles, latency        31,370, 9           31,370, 9
Lines, branches covered         99.7%, 99.4%        99.7%, 99.4%
Mutants, all and control        96.7%, 100%         96.7%, 100%
Registers left to random        1,021               1,017
==============================  ==================  ==================

The mutants' one survivor is every release's clock gate test enable stuck
at 1. The own checks on the release's build (``make port1067-own-checks``)
passed 6 of 6 and 3 of 3, with an SLVT share of 4.7%, and each of their bad
inputs (``make port1067-own-checks-bad``) was refused, 6 of 6 and 4 of 4, the last being release 1.7's bench on release
1.2's RTL.

5. Equivalence and bench
========================

Release 1.7's placed netlist is equivalent to its RTL. Its RTL with
``port_rst`` at 0 and the revision at 0x02, and release 1.2's RTL, are each
equivalent to release 1.2's synthesized netlist, and the untied RTL is not.

The bench patch passes 16 of 16 bench items on release 1.7's RTL at
0.9375 ns. On release 1.2's RTL it fails 3 of 16. Its core reset run
prints::

    BENCH FAIL cycle 561: core reset: rising edge 4 after rst_n fell samples
    roi_ready, axi_arvalid, axi_rready, bin_tvalid high

and fails again at cycles 1626 and 10064. The core and ring reset run fails
on the same check, and the runs ``ring`` and ``reset_ring,reset_both`` read
``ID`` 0x524F4902 where 0x524F4905 is expected. Four mutants written by
hand, each taking ``port_rst`` off one port flop's reset in release 1.7's
RTL, each failed ``reset_core`` at cycle 561 naming only its port.

6. Continuous integration
=========================

CI replaces release 1.2's source copy, bench and flow steps with release
1.7's, and gains release 1.7's RTL proofs, for 36 steps. A clean clone of
6bf2567, with an empty HOME and nothing else running, passed ``36 passed, 0
failed`` in 12.3 minutes (740 s), the lanes in 734 s. The lane of the
patched benches now sets the time: release 1.7's bench took 180 s and its
RTL proofs, with the synthesis of release 1.2's copy, 87 s. The flow lane,
with release 1.7's flow through placement, took 652 s.

7. Not checked
==============

The bench has no clock insertion delay and counts edges at the
synchronizer, so at the pins the ports can fall one edge earlier than the
count gives, which no check judges. The directed case drops ``rst_n`` a
quarter period after a rising edge only, and the random core resets at
other phases do not hold every port open. ``rst_n`` pulses shorter than the
minimum length are not covered. No second draw of mutants was run. The
release's rebuild from a clean checkout is recorded in run 31.
