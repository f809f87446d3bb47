.. ============================================================================
   15_eco.rst : release 1.1 read-channel ECO and its sign-off
   ============================================================================

=========================
Run 15: read-channel ECO
=========================

1. Result
=========

Release 1.1 drops a read beat whose ID has no burst outstanding, and its ID
register reads revision 0x02 (specification, sections 1.4 and 3.2). The
change was made as an ECO on the routed release 1.0 database, and the whole
sign-off of the ECO (``signoff run signoff/rroi_eco.toml -j 8 --record``)
ran on the layout of commit 35ac23e, rebuilt on an empty build folder from
synthesis of both releases. It ended::

    SIGNOFF PASS rroi-eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The run wrote the rroi-eco rows of runs/signoff.csv, against which the
release run is held. The ECO needed no hold cell and no second round, and
the router left no marker of its own on the re-routed nets.

2. Derivation of the edit
=========================

The patched RTL (eco/rtl.patch) was synthesized as release 1.0 was, to give
the reference netlist. scripts/eco_derive.py then compared the next-state
function of every register input and output port of the routed release 1.0
netlist with that of the reference, matching registers by name. Of 15,337
sinks, 4 differ::

    sinks changed    4
      u_fetch.axi_error_event/D
      u_fetch.beat_valid/D
      u_ring.u_station.ring_out_data[0]/D
      u_ring.u_station.ring_out_data[1]/D
    PASS eco derive: 4 sinks changed, 37 cells added, 7 removed

The cones of those four inputs were copied from the reference into the
routed netlist, reusing every existing net whose function the cone needs,
so that 37 gates were added (among them 7 inverters of nets that exist only
in the other polarity) and the 7 gates of the old cones, which then drive
nothing, were removed. The derivation is sorted throughout. This rebuild, on
another machine than the trials, removed the same 7 gates that the frozen
table names, and added the same 37.

The first trial connected the new gates of ``u_fetch`` to the ``axi_rid``
ports themselves. The sign-off's electrical check then failed its
port-buffer item, since each port may drive only its input buffer. The
derivation now takes a port's buffered net (net258 to net260), and the
second trial, whose result this run repeats exactly, passed.

3. Layout
=========

flow/eco.tcl reads the release 1.0 final database and its parasitics of
both corners, and saves a database after each step (7_1 to 7_5). Each new
gate was placed at the mean of its placed pins, the fill under it was
removed, and it was legalized with every other cell locked::

    ECO edit: 37 cells added, 94 nets touched
    max displacement            2.6 u
    delta HPWL                    0 %

The 94 touched nets lost their wires and were routed again by the
incremental global router and the detailed router, and 72 fill cells were
put back around the new gates. At placement estimates the changed register
inputs read as below, and the routed sign-off times all of them with margin::

    u_fetch.axi_error_event$_SDFF_PP0_/D   setup  -52.3 ps  hold SS 116.1 ps  hold FF 56.5 ps
    u_fetch.beat_valid$_SDFF_PP0_/D        setup   44.7 ps  hold SS  69.6 ps  hold FF 32.1 ps

The router's own report lists the same 264 markers between the notch's
pins and the notch blockage as release 1.0's (run 05), and the sign-off's
routing check finds none.

4. Equivalence
==============

A single proof of the routed ECO netlist against the patched RTL ended
undecided after 13 minutes, with either set of synthesis hints. The proof
was therefore split in two, each of which takes about 20 seconds
(``make eco-equivalence``, invocation in tools/): the patched RTL against
its own synthesized netlist, with the stages of that synthesis, and that
netlist against the routed ECO netlist, register by register. Both end
EQUIVALENT. As a bad input, the routed release 1.0 netlist against the
patched netlist must end NOT-EQUIVALENT, and does. The sign-off's own equiv
check passed as well.

5. Bench
========

The bench patch (eco/tb.patch) adds its cases to existing runs, so the run
list stays at twelve. test=errors gains a stray beat and a stray burst of
64 beats on an ID with no burst outstanding while that slot holds a ready
tile, which is read later with exact bins, and a 65th beat after a burst
whose ``rlast`` was low on beat 63, followed by a clean burst on that ID.
test=ring expects ID 0x524F4902. On the patched RTL every run passed and
the figures are release 1.0's (1.637 samples a cycle, latency 9 cycles).

``make eco-bench-release10`` runs the three new cases of the patched bench
alone on the release 1.0 RTL, where each must fail on a bin's data, and
each does::

    fail run/test=stray_beat: BENCH FAIL cycle 781: tag 0002 group 0 bin 0:
      data 0a1ce13615da14e7 error 0, expected data 0e0cea2e31ea30d7 error 0,
      after: [cycle 752] stray beat on a ready tile: 1 beats taken on ID 0
    fail run/test=stray_burst: BENCH FAIL cycle 844: tag 0002 group 0 bin 0:
      data e40effd2f8ebd7f8 error 0, expected data 0e0cea2e31ea30d7 error 0
    fail run/test=extra_beat: BENCH FAIL cycle 1062: tag 0002 group 0 bin 0:
      data 0000000000000000 error 1, expected data 0e0cea2e31ea30d7 error 0

The whole patched bench on the release 1.0 RTL also fails test=ring and the
reset run on the ID register, which reads 0x524F4901 there.

6. Figures
==========

The main figures of the ECO are listed below beside those of release 1.0
(run 14).

===================================  ====================  ====================
Figure                               Release 1.0 (run 14)  Release 1.1 (run 15)
===================================  ====================  ====================
setup slack, func SS                 +32.1 ps              +28.4 ps
hold slack, func FF and SS           +8.6, +24.2 ps        +8.6, +23.4 ps
cells added, removed, moved          -                     37, 7, 0
nets re-routed                       -                     102
placed cells, cell area              61,220, 10,440 um2    61,250, 10,442 um2
signal wire length                   490,827 um            491,362 um
beat with no burst outstanding       written to its slot   dropped, STATUS bit 2
ID register                          0x524F4901            0x524F4902
power at the workload (TT)           63.45 mW              63.45 mW
static drop VDD, VSS                 1.60%, 1.59%          1.60%, 1.59%
DRC markers judged, router           0, 0                  0, 0
samples per cycle, bin latency       1.637, 9 cycles       1.637, 9 cycles
coverage, lines and branches         99.7%, 99.4%          99.7%, 99.4%
mutants, general and control         96.7%, 100%           96.7%, 100%
===================================  ====================  ====================

The worst setup path of the ECO is a new one, from ``axi_rid[1]`` through
its input buffer and the new gates to ``u_fetch.axi_error_event``, against
the AXI4 input budget of 470 ps. Release 1.0's worst path is unchanged.

The ECO build took about 6 minutes on 8 threads (synthesis of the patched
copy under a minute, the derivation 4.5 minutes, the layout session and the
GDS under a minute), and its sign-off 23.5 minutes.

The frozen check compares the ECO with the release 1.0 final DEF::

    PASS  frozen       7 of 7 items passed
      ports, pins, pin_order, outline, clock_tree, placement: 0 changes
      listed: 0 frozen.except names that match no change
      note: placement: frozen.except allows 7 changes
    cells_added 37  cells_removed 7  cells_resized 0  cells_moved 0  nets_rerouted 102
    PASS  goals        7 of 7 items passed

The check leaves filler and decap cells out, so the 56 fill cells that the
ECO removed and the 72 that it put back need no entry. The goals on cells
added, removed and moved and on nets re-routed were set from the second
trial and are met exactly.

7. Not run
==========

The release 1.0 sign-off was not repeated in this run; the release run
does both. One drawn mutant survives, as in release 1.0: the test pin of a
clock gate stuck high, which only lets a register load in cycles where its
content is not selected, so only power changes. The DRC deck ran on 90 of
the die's 450 windows, and the SRAM is a black box, as in every run. The
single equivalence proof of the routed netlist against the RTL stays
undecided, and the two-step proof stands in for it.
