.. ============================================================================
   10_views.rst : hand-off views built and read back as the integrator reads them
   ============================================================================

============================
Run 10: hand-off views
============================

1. Result
=========

The hand-off views of the run-13 layout (commit 7c843cb), whose whole
sign-off passed, were built by ``make views`` into build/views and read once
by ``make read-views``: the GDS in KLayout, the LEF and both Liberty views
around the test top tests/cases/rroi_view_top.v, and the netlist with each
corner's SPEF against each mode's SDC, one corner to a session. The read-back
was first run on the run-08 layout (commit 8382689), where it found the
faults of section 2. Their fixes are in the flow, and every read of the
run-13 views passed. The results of both layouts are listed below.

=================================  =========================================  ==========================
Target                             Run-08 layout                              Run-13 layout
=================================  =========================================  ==========================
``make views``                     built, 9 views                             built, 9 views
``make read-views``, GDS           FAIL gds: 1 shape on layer 31/0 in notch   PASS, 0 shapes in notch
``make read-views``, 6 sessions    PASS                                       PASS
``make read-views-bad``            PASS, truncated Liberty view caught        PASS, truncated Liberty
                                                                              view caught
=================================  =========================================  ==========================

The bad input is the slow Liberty view cut off after 2,000 lines. The session
stops at its read with ``FAIL read_liberty .../rroi_ss.lib: STA-0164`` and
``VIEWS FAIL top SS: a view could not be read``.

2. Faults found in the views
============================

2.1 LEF
-------

The abstract stated the L by an obstruction on an OVERLAP layer, which the
kit's technology LEF does not define. OpenROAD and the layout tool both report
``[WARNING ODB-0176] error: undefined layer (OVERLAP) referenced`` on reading
it, and the read-back fails on that line. Its other obstructions were the
writer's own merged shapes: 27,571 rectangles, 10,517 of them on implant
layers, with gaps on M1 to M9 through which a chip router could pass over the
block.

The abstract now states the L by its obstructions alone. Each routing layer
from M1 to M9 is covered over the L and nowhere else, less one spacing round
every pin shape, and the notch is free on every layer. Implant, well and Pad
layers carry none, since the NPU's Pad straps run over the block. A placer
still reserves the bounding rectangle, which the integration notes give as a
rule for placing the NMS block. The read-back finds the notch from the
obstructions, checks that nothing of the block lies in it and that every pin
sits on an edge of the L. The abstracts of the two layouts compare as below.

==================================  =========================  ==========================
Abstract                            Run 08, first writer       Run 13
==================================  =========================  ==========================
read by OpenROAD and layout tool    ODB-0176 error             clean
obstruction rectangles              27,571 on 14 layers        1,259 on M1 to M9
cover of the L, M1 to M8            merged shapes only         100.0%
cover of the L, M9 (with pins)      merged shapes only         98.7%
file size                           1.26 MB                    166 kB
==================================  =========================  ==========================

2.2 SPEF
--------

One SPEF served both corners. The final stage now writes one file for each
timing corner, each from its own extraction with the model that the corner
names. The kit's rules hold one model, so both files are the same today.

2.3 GDS
-------

The merged GDS of the run-08 layout held one box on layer 31/0, which the
kit's layer map does not name, covering the notch from (124.470, 88.830) to
the upper right corner. It was the DEF's placement blockage over the notch,
which KLayout's DEF reader writes to a layer of its own. The NMS block placed
in the notch would overlap it. The merge in scripts/gds_merge.py now sets
``config.produce_placement_blockages = False``, and the GDS of the run-13
layout has no shape in the notch.

The kit has no layout for ``fakeram_256x64``. The GDS holds it as an empty
cell placed eight times, which the read-back confirms.

3. Netlist view against the sign-off
====================================

The worst slack of the netlist view with its SPEF and SDC is listed below
beside the flow's final report of the same layout and the sign-off's figures
of run 13.

=====  ======  ==============  ==============  ==============
Mode   Corner  Sign-off (ps)   Netlist view    Flow report
=====  ======  ==============  ==============  ==============
func   SS      +32.1 / +24.2   +27.0 / +28.4   +27.0 / +28.4
func   FF      +336.4 / +8.6   +331.4 / +8.6   +334.2 / +8.6
shift  SS      +572.5 / +24.2  +566.4 / +28.4  +566.4 / +28.4
shift  FF      +764.3 / +8.6   +759.4 / +8.6   +762.1 / +8.6
=====  ======  ==============  ==============  ==============

Each entry is setup and hold WNS. At SS the netlist view equals the flow's
report. At FF its setup is 2.8 ps tighter in ``func`` and 2.7 ps in
``shift``. The worst path of each starts at an input (``bin_tready`` in
``func``, ``rst_n`` in ``shift``), whose delay the SDC view counts from the
reference register chosen at SS (``u_queue.g_entry[7].record_q[64]``). At FF
that register's clock arrives at 168.2 ps, 1.9 ps after the FF mean, which
accounts for most of the difference. The sign-off extracts and times with
tools of its own. It reads 5.1 ps more setup slack and 4.2 ps less hold slack at SS, and the same
hold slack at FF. All 108 drivers without extracted wires are full-adder
carry outputs that drive nothing.

4. Port timing of the Liberty views
===================================

The test top puts a register on every port of the block, 4 um outside its pin
and across the notch's edges inside the notch, with 5 fF more on each block
output as the budgets assume. Its clocks are ideal, so the timer balances
the top's registers to the block's inner clock arrival given by the view. The
Liberty column is the top's slack referred to the budget: what is left when
the outside takes exactly its budget. The netlist column is the port slack of
the netlist view in the ``func`` mode, and the sign-off column that of run 13.
The table is printed by ``scripts/view_timing.py`` from the read-back report
and the sign-off's timing tables. Figures marked e count from the view's
earliest inner clock arrival, which is an SRAM's clock pin, and rest on the
SRAM's typical-only Liberty view, so they are estimates.

======  =====  =========  ======  =============  =================  =================
Corner  Check  Interface  Side    Sign-off (ps)  Netlist view (ps)  Liberty view (ps)
======  =====  =========  ======  =============  =================  =================
SS      setup  axi        input   288.8          285.8              341.4 e
SS      setup  axi        output  330.9          291.7              333.0
SS      setup  bin        input   93.9           88.4               149.2 e
SS      setup  bin        output  419.5          374.6              418.0
SS      setup  reset      input   572.5          566.4              923.7 e
SS      setup  ring       input   5487.4         5486.5             5525.1 e
SS      setup  ring       output  5517.3         5516.4             5513.1
SS      setup  roi        input   363.5          362.7              418.3 e
SS      setup  roi        output  425.7          382.5              424.0
SS      setup  scan       input   306.6          296.1              366.3 e
SS      setup  scan       output  458.3          418.3              464.1
SS      hold   axi        input   31.6           30.2               52.7 e
SS      hold   axi        output  102.6          67.5               122.0
SS      hold   bin        input   55.6           54.5               72.0 e
SS      hold   bin        output  105.5          67.2               127.2
SS      hold   reset      input   -              -                  -
SS      hold   ring       input   51.8           52.3               57.8 e
SS      hold   ring       output  114.5          112.6              129.3
SS      hold   roi        input   40.0           42.0               63.3 e
SS      hold   roi        output  186.5          157.9              219.1
SS      hold   scan       input   24.2           29.0               49.1 e
SS      hold   scan       output  105.8          72.5               126.0
FF      setup  axi        input   418.4          414.6              443.6 e
FF      setup  axi        output  443.0          423.8              444.8
FF      setup  bin        input   336.4          331.4              363.4 e
FF      setup  bin        output  519.7          497.8              521.3
FF      setup  reset      input   764.3          759.4              986.5 e
FF      setup  ring       input   5587.1         5586.5             5604.3 e
FF      setup  ring       output  5610.1         5607.9             5609.0
FF      setup  roi        input   500.1          497.4              527.0 e
FF      setup  roi        output  538.6          517.3              538.4
FF      setup  scan       input   476.2          469.5              500.7 e
FF      setup  scan       output  529.4          508.5              535.4
FF      hold   axi        input   10.0           12.7               23.6 e
FF      hold   axi        output  49.1           27.8               59.2
FF      hold   bin        input   23.6           25.7               34.5 e
FF      hold   bin        output  49.9           26.7               61.4
FF      hold   reset      input   -              -                  -
FF      hold   ring       input   17.0           17.7               21.7 e
FF      hold   ring       output  56.6           55.0               64.8
FF      hold   roi        input   14.6           17.2               28.6 e
FF      hold   roi        output  95.2           77.2               112.3
FF      hold   scan       input   10.5           14.5               22.7 e
FF      hold   scan       output  52.8           30.7               62.3
======  =====  =========  ======  =============  =================  =================

The outputs of the Liberty views agree with the sign-off within 6 ps in
setup. Their hold reads 8 to 33 ps higher than the sign-off's.

The inputs read 17 to 60 ps higher in setup. For the ``clk`` interfaces about
41 ps of that at SS is the ideal-clock reference: for capture the timer
shifts the block's clock pin by the view's earliest inner arrival (241.0 ps
at a 40 ps clock slew, an SRAM's), where the budgets count from the
registers' mean (282.1 ps). The rest is the port driver, whose delay the
sign-off counts inside the budget and the view leaves to the chip. At FF the
same reference accounts for 17 ps (149.2 against 166.3 ps). In hold the two
act in opposite directions, and the inputs read 5 to 25 ps higher than the
sign-off. Timed with the chip's propagated tree the view refers to the clock
pin itself and this offset does not arise. The integration notes tell the
chip to time the ports so.

The netlist view reads the outputs of the ``clk`` interfaces 18 to 45 ps
lower than the sign-off in both setup and hold, about twice as much at SS as
at FF. It reads the ring outputs within 3 ps and the inputs within 11 ps.
The difference lies between the two timers and extractions, and its cause
was not traced to the end. It is on the safe side.

The reset rows are not comparable. The sign-off bounds each reset path to
1.0 ns with the clock latency ignored, while the view holds a setup arc
against the clock period. The chip's constraints must restate the bound.

5. Not run
==========

The views were not rebuilt for this record. Those in build/views, written
by the flow's final stage from the run-13 layout, were read as they stand.
The project's own checks were not rerun on the view netlist, although their
scan shift check reads the final netlist, which is the same file byte for
byte. The abstract was not placed beside an NMS block, and no DRC of the pair
was run.
