.. ============================================================================
   10_views.rst : hand-off views built and read back as the integrator reads them
   ============================================================================

============================
Run 10: hand-off views
============================

1. Result
=========

The hand-off views were built from the run-08 database
(build/flow/final/rroi.odb, layout of commit 8382689) with the view scripts of
this record on top of commit aa310d1, into a scratch folder, and each was read
once by ``make read-views``: the GDS in KLayout, the LEF and both Liberty
views around the test top tests/cases/rroi_view_top.v, and the netlist with
each corner's SPEF against each mode's SDC, one corner to a session. All six
timing sessions passed. The GDS failed on a shape in the notch (section 2.3)
and passed once the merge was run with placement blockages left out.

=================================  =========================================
Target                             Result
=================================  =========================================
``make views``                     built, 9 views
``make read-views``, GDS as built  FAIL gds: 1 shape on layer 31/0 in notch
``make read-views``, GDS remerged  PASS views (GDS and 6 sessions)
``make read-views-bad``            PASS, truncated Liberty view caught
=================================  =========================================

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
sits on an edge of the L.

==================================  =========================  ==========================
Abstract                            Before                     After
==================================  =========================  ==========================
read by OpenROAD and layout tool    ODB-0176 error             clean
obstruction rectangles              27,571 on 14 layers        1,250 on M1 to M9
cover of the L, M1 to M8            merged shapes only         100.0%
cover of the L, M9 (with pins)      merged shapes only         98.8%
file size                           1.26 MB                    165 kB
==================================  =========================  ==========================

2.2 SPEF
--------

One SPEF served both corners. The final stage now writes one file for each
timing corner, each from its own extraction with the model that the corner
names. The kit's rules hold one model, so both files are the same today.

2.3 GDS
-------

The merged GDS holds one box on layer 31/0, which the kit's layer map does not
name, covering the notch from (124.470, 88.830) to the upper right corner. It
is the DEF's placement blockage over the notch, which KLayout's DEF reader
writes to a layer of its own. The NMS block placed in the notch would overlap
it. With ``config.produce_placement_blockages = False`` in
scripts/gds_merge.py the remerged GDS has no shape in the notch and passes.
That script is outside this change, so the GDS of build/flow/final still has
the box.

The kit has no layout for ``fakeram_256x64``. The GDS holds it as an empty
cell placed eight times, which the read-back confirms.

3. Netlist view against the sign-off
====================================

The worst slack of the netlist view with its SPEF and SDC is listed below
beside the flow's final report of the same layout and the sign-off's figures
of run 08.

=====  ======  ==============  ==============  ==============
Mode   Corner  Sign-off (ps)   Netlist view    Flow report
=====  ======  ==============  ==============  ==============
func   SS      +45.3 / +20.1   +35.8 / +16.5   +35.8 / +16.5
func   FF      +318.3 / +6.4   +317.0 / +5.5   +316.7 / +6.3
shift  SS      +615.2 / +20.1  +614.1 / +16.5  +614.1 / +16.5
shift  FF      +779.1 / +6.4   +779.9 / +5.5   +779.5 / +6.3
=====  ======  ==============  ==============  ==============

Each entry is setup and hold WNS. At SS the netlist view equals the flow's
report. At FF it is up to 0.8 ps tighter, because the SDC view fixes each
budget's reference register chosen at SS, and at FF that register lies off
the FF mean. The sign-off extracts and times with tools of its own and reads
9.5 ps more setup slack at SS. All 107 drivers without extracted wires are
full-adder carry outputs that drive nothing.

4. Port timing of the Liberty views
===================================

The test top puts a register on every port of the block, 4 um outside its pin
and across the notch's edges inside the notch, with 5 fF more on each block
output as the budgets assume. Its clocks are ideal, so the timer balances
the top's registers to the block's inner clock arrival given by the view. The
Liberty column is the top's slack referred to the budget: what is left when
the outside takes exactly its budget. The netlist column is the port slack of
the netlist view in the ``func`` mode. The table is printed by
``scripts/view_timing.py`` from the read-back report and the sign-off's timing
tables. Figures marked e count from the view's earliest inner clock arrival,
which is an SRAM's clock pin, and rest on the SRAM's typical-only Liberty
view, so they are estimates.

======  =====  =========  ======  =============  =================  =================
Corner  Check  Interface  Side    Sign-off (ps)  Netlist view (ps)  Liberty view (ps)
======  =====  =========  ======  =============  =================  =================
SS      setup  axi        input   286.7          281.4              339.8 e
SS      setup  axi        output  364.8          323.5              373.1
SS      setup  bin        input   67.5           62.5               126.7 e
SS      setup  bin        output  407.8          366.0              413.0
SS      setup  reset      input   615.2          614.1              981.9 e
SS      setup  ring       input   5486.6         5485.1             5519.4 e
SS      setup  ring       output  5505.9         5487.7             5500.6
SS      setup  roi        input   347.7          344.3              402.6 e
SS      setup  roi        output  430.1          383.0              433.7
SS      setup  scan       input   209.9          204.5              272.9 e
SS      setup  scan       output  432.6          393.2              443.7
SS      hold   axi        input   25.3           24.4               48.2 e
SS      hold   axi        output  99.9           60.1               122.0
SS      hold   bin        input   61.0           62.0               84.0 e
SS      hold   bin        output  108.6          71.9               132.6
SS      hold   reset      input   -              -                  -
SS      hold   ring       input   31.3           32.0               35.8 e
SS      hold   ring       output  114.5          99.0               127.1
SS      hold   roi        input   33.1           33.3               57.8 e
SS      hold   roi        output  182.2          146.5              214.7
SS      hold   scan       input   20.1           16.5               37.6 e
SS      hold   scan       output  93.1           53.3               114.8
FF      setup  axi        input   415.7          415.0              442.4 e
FF      setup  axi        output  463.7          440.2              468.6
FF      setup  bin        input   318.3          317.0              347.0 e
FF      setup  bin        output  516.5          493.0              519.6
FF      setup  reset      input   779.1          779.9              1007.5 e
FF      setup  ring       input   5587.6         5586.5             5603.9 e
FF      setup  ring       output  5603.8         5595.0             5602.5
FF      setup  roi        input   492.1          491.6              518.3 e
FF      setup  roi        output  541.1          515.0              544.0
FF      setup  scan       input   442.3          441.4              470.1 e
FF      setup  scan       output  521.3          500.1              530.6
FF      hold   axi        input   8.4            7.9                23.0 e
FF      hold   axi        output  48.5           26.5               58.4
FF      hold   bin        input   26.4           26.7               40.6 e
FF      hold   bin        output  52.7           32.6               64.0
FF      hold   reset      input   -              -                  -
FF      hold   ring       input   8.2            9.3                12.8 e
FF      hold   ring       output  57.1           48.9               65.6
FF      hold   roi        input   10.9           10.8               26.2 e
FF      hold   roi        output  95.0           74.9               110.4
FF      hold   scan       input   6.3            5.5                12.6 e
FF      hold   scan       output  44.4           22.7               54.5
======  =====  =========  ======  =============  =================  =================

The outputs of the Liberty views agree with the sign-off within 11 ps in
setup. Their hold reads 9 to 33 ps higher than the sign-off's.

The inputs read 16 to 63 ps higher in setup. About 41 ps of that at SS is the
ideal-clock reference: for capture the timer shifts the block's clock pin by
the view's earliest inner arrival (253.8 ps, an SRAM's), where the budgets
count from the registers' mean (294.8 ps). The rest is the port driver, whose
delay the sign-off counts inside the budget and the view leaves to the chip.
At FF the same reference accounts for 16 ps. Timed with the chip's
propagated tree the view refers to the clock pin itself and this offset does
not arise. The integration notes tell the chip to time the ports so.

The netlist view reads the outputs 8 to 47 ps lower than the sign-off in both
setup and hold, and the inputs within 6 ps. The difference lies between the
two timers and extractions, and its cause was not traced to the end. It is on
the safe side.

The reset rows are not comparable. The sign-off bounds each reset path to
1.0 ns with the clock latency ignored, while the view holds a setup arc
against the clock period. The chip's constraints must restate the bound.

5. Not run
==========

The views of build/views were not rebuilt, since the flow's final stage writes
into build/flow/final, which other runs were reading. The views of this
record were built into a scratch folder from the same database. The scan,
four-state and clock checks of the own checks were not run on the view
netlist. The abstract was not placed beside an NMS block, and no DRC of the
pair was run.
