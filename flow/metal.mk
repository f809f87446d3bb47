# ============================================================================
# metal.mk : release 1.5, a metal-only fix on release 1.4's routed layout
# ============================================================================
# Included by the top Makefile after flow/spare.mk. Release 1.5 is release
# 1.4's RTL with a dropped-beat flag in STATUS bit 3 and revision 0x03
# (eco/drop_flag.patch). Its layout is release 1.4's final layout with the
# change made from spare cells and tie cells in the metal and via layers
# alone (flow/metal.tcl, flow/metal_edit.txt). It has its own copy of the
# sources, synthesis (the reference netlist of the change), fix stage,
# final layout and views, all under build/metal; the other releases' builds
# are read, never written.

METAL_DIR           = build/metal
METAL_SRC           = $(METAL_DIR)/src
METAL_PATCHES       = $(SPARE_PATCHES) eco/drop_flag.patch eco/tb_drop.patch
METAL_RTL_FILES     = $(addprefix $(METAL_SRC)/,$(RTL_FILES) rtl/rroi_tie_bits.v)
METAL_SYNTH_DIR     = $(METAL_DIR)/synth
METAL_SYNTH_NETLIST = $(METAL_SYNTH_DIR)/rroi.v
METAL_LAYOUT_DIR    = $(METAL_DIR)/layout
METAL_FINAL_DIR     = $(METAL_DIR)/final
METAL_REPORT_DIR    = $(METAL_LAYOUT_DIR)/reports

.PHONY: metal-source metal-synth metal-layout metal

# ---------------------------------------------------------------- sources
# Release 1.4's copy with the fix's RTL patch and its bench patch applied
# after release 1.4's patches, made afresh in the release's folder.
METAL_COPIED = $(METAL_SRC)/copied

$(METAL_COPIED): $(call stamps,$(RTL_FILES) $(ECO_TB_FILES) design.json $(METAL_PATCHES) scripts/eco_design.py)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb design.json $(METAL_SRC)/
	patch -p1 -s -d $(METAL_SRC) < eco/rtl.patch
	patch -p1 -s -d $(METAL_SRC) < eco/tb.patch
	patch -p1 -s -d $(METAL_SRC) < eco/bank_gate.patch
	patch -p1 -s -d $(METAL_SRC) < eco/tie_bits.patch
	patch -p1 -s -d $(METAL_SRC) < eco/drop_flag.patch
	patch -p1 -s -d $(METAL_SRC) < eco/tb_drop.patch
	python3 scripts/eco_design.py $(METAL_SRC)
	touch $@

$(METAL_RTL_FILES) $(METAL_SRC)/design.json: $(METAL_COPIED)

metal-source: $(METAL_COPIED)
metal-synth: $(METAL_SYNTH_NETLIST)

# ---------------------------------------------------------------- fix stage
# One session from release 1.4's final layout to the fix's final layout,
# netlist and parasitics (flow/metal.tcl); no cell is added, removed, moved
# or resized, and the fill stays where it is.
METAL_FINAL_DEF     = $(METAL_FINAL_DIR)/rroi.def
METAL_FINAL_NETLIST = $(METAL_FINAL_DIR)/rroi.v
METAL_FINAL_GDS     = $(METAL_FINAL_DIR)/rroi.gds
METAL_FINAL_SPEFS   = $(addprefix $(METAL_FINAL_DIR)/rroi,.spef _ss.spef _ff.spef)
METAL_COMMON        = flow/settings.tcl $(SDC_FILES)

# STATUS bit 3's read term and the TIELO net it leaves (flow/metal_edit.txt),
# for the bad inputs of the checks.
METAL_STATUS3_TERM  = _088089_ C2
METAL_STATUS3_TIE   = _050807_
METAL_RUN           = $(call layout_run_netlist,$(METAL_LAYOUT_DIR),$(SPARE_SYNTH_NETLIST))

$(METAL_FINAL_DIR)/rroi.odb: $(call stamps,flow/metal.tcl flow/metal_edit.txt $(METAL_COMMON) $(SPARE_FINAL_DIR)/rroi.odb)
	@mkdir -p $(METAL_LAYOUT_DIR) $(METAL_FINAL_DIR)
	METAL_START=$(SPARE_FINAL_DIR) METAL_EDIT=flow/metal_edit.txt FINAL_DIR=$(METAL_FINAL_DIR) \
	    $(METAL_RUN) flow/metal.tcl > $(METAL_LAYOUT_DIR)/7_1_metal.log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT_DIR)/7_1_metal.log; exit 1; }
	@grep -E "^(Fix edit|Base layers):" $(METAL_LAYOUT_DIR)/7_1_metal.log
$(METAL_FINAL_DEF) $(METAL_FINAL_NETLIST) $(METAL_FINAL_SPEFS): $(METAL_FINAL_DIR)/rroi.odb

# ---------------------------------------------------------------- fix record
# The nets whose wires or vias changed against release 1.4, the layers that
# carry a change and those that carry none, then every changed net timed
# at SS (setup) and at FF (hold) with its capacitance and transition.
METAL_LAYERS = $(METAL_REPORT_DIR)/7_3_layers.rpt
METAL_NETS   = $(addprefix $(METAL_REPORT_DIR)/7_4_nets_,slow.rpt fast.rpt)

$(METAL_LAYERS): $(call stamps,scripts/metal_layers.py $(SPARE_FINAL_DEF) $(METAL_FINAL_DEF))
	@mkdir -p $(METAL_REPORT_DIR)
	python3 scripts/metal_layers.py $(SPARE_FINAL_DEF) $(METAL_FINAL_DEF) --report $@ > /dev/null
	@grep -E "^(nets routed again|special nets|layers)" $@

$(METAL_REPORT_DIR)/7_4_nets_%.rpt: $(call stamps,flow/metal_report.tcl $(METAL_COMMON) $(METAL_LAYERS) $(METAL_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(METAL_FINAL_DIR) REPORT_CORNER=$* METAL_NETS=$(METAL_LAYERS) METAL_REPORT=$@ \
	    $(METAL_RUN) flow/metal_report.tcl > $(METAL_LAYOUT_DIR)/7_4_nets_$*.log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT_DIR)/7_4_nets_$*.log; exit 1; }

.PHONY: metal-record
metal-record: $(METAL_LAYERS) $(METAL_NETS)
	@cat $^

# ---------------------------------------------------------------- final reports
METAL_REPORTS = $(addprefix $(METAL_REPORT_DIR)/6_2_,$(addsuffix .rpt,func_slow func_typical func_fast shift_slow shift_fast))

$(METAL_REPORT_DIR)/6_2_%.rpt: $(call stamps,flow/report_final.tcl $(METAL_COMMON) $(METAL_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(METAL_FINAL_DIR) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(METAL_RUN) flow/report_final.tcl > $(METAL_LAYOUT_DIR)/6_2_$*.log 2>&1 || { tail -20 $(METAL_LAYOUT_DIR)/6_2_$*.log; exit 1; }

$(METAL_FINAL_GDS): $(call stamps,scripts/gds_merge.py $(METAL_FINAL_DEF))
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd routed=$(METAL_FINAL_DEF) -rd out=$@ \
	    -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    > $(METAL_LAYOUT_DIR)/6_3_gds.log 2>&1 || { tail -20 $(METAL_LAYOUT_DIR)/6_3_gds.log; exit 1; }
	@tail -3 $(METAL_LAYOUT_DIR)/6_3_gds.log

.PHONY: metal-final metal-reports metal-gds metal-views
metal-final: $(METAL_FINAL_DIR)/rroi.odb
metal-reports: $(METAL_REPORTS) $(METAL_LAYERS) $(METAL_NETS)
metal-gds: $(METAL_FINAL_GDS)

# ---------------------------------------------------------------- hand-off views
METAL_VIEWS_DIR = build/views/metal
METAL_VIEWS     = $(addprefix $(METAL_VIEWS_DIR)/,$(notdir $(VIEWS)))
METAL_VIEW_DEPS = flow/views.tcl $(METAL_COMMON) $(VIEWS_SDC)

$(METAL_VIEWS_DIR)/rroi_ss.lib $(METAL_VIEWS_DIR)/rroi.lef &: $(call stamps,$(METAL_VIEW_DEPS) $(METAL_FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(METAL_VIEWS_DIR)
	FINAL_DIR=$(METAL_FINAL_DIR) VIEWS_DIR=$(METAL_VIEWS_DIR) VIEW_CORNER=slow $(METAL_RUN) flow/views.tcl \
	    > $(METAL_VIEWS_DIR)/views_slow.log 2>&1 || { tail -20 $(METAL_VIEWS_DIR)/views_slow.log; exit 1; }
$(METAL_VIEWS_DIR)/rroi_ff.lib: $(call stamps,$(METAL_VIEW_DEPS) $(METAL_FINAL_DIR)/rroi_ff.spef)
	@mkdir -p $(METAL_VIEWS_DIR)
	FINAL_DIR=$(METAL_FINAL_DIR) VIEWS_DIR=$(METAL_VIEWS_DIR) VIEW_CORNER=fast $(METAL_RUN) flow/views.tcl \
	    > $(METAL_VIEWS_DIR)/views_fast.log 2>&1 || { tail -20 $(METAL_VIEWS_DIR)/views_fast.log; exit 1; }
$(METAL_VIEWS_DIR)/rroi_%.sdc: $(call stamps,flow/views_sdc.tcl $(METAL_COMMON) $(METAL_FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(METAL_VIEWS_DIR)
	FINAL_DIR=$(METAL_FINAL_DIR) VIEWS_DIR=$(METAL_VIEWS_DIR) VIEW_MODE=$* $(METAL_RUN) flow/views_sdc.tcl \
	    > $(METAL_VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(METAL_VIEWS_DIR)/views_$*.log; exit 1; }
$(METAL_VIEWS_DIR)/rroi.gds: $(METAL_FINAL_GDS)
	@mkdir -p $(METAL_VIEWS_DIR)
	cp $< $@
$(METAL_VIEWS_DIR)/rroi.v: $(METAL_FINAL_NETLIST)
	@mkdir -p $(METAL_VIEWS_DIR)
	cp $< $@
$(METAL_VIEWS_DIR)/rroi_%.spef: $(METAL_FINAL_DIR)/rroi_%.spef
	@mkdir -p $(METAL_VIEWS_DIR)
	cp $< $@

metal-views: $(METAL_VIEWS)

# The sign-off reads the release's copy of the sources and its reference
# synthesis, which the fix itself does not need.
metal-layout: metal-synth metal-final metal-reports metal-gds metal-views
metal: metal-layout

# ---------------------------------------------------------------- slack by class
# Routed setup at SS, hold at FF and hold at SS by class, beside release
# 1.4's (flow/spare.mk).
.PHONY: metal-classes
METAL_CLASSES         = $(METAL_REPORT_DIR)/6_6_classes.rpt
METAL_HOLD_CLASSES    = $(METAL_REPORT_DIR)/6_6_hold_classes.rpt
METAL_HOLD_SS_CLASSES = $(METAL_REPORT_DIR)/6_6_hold_ss_classes.rpt

$(METAL_CLASSES): $(call stamps,scripts/timing_ends.tcl scripts/timing_classes.py $(METAL_COMMON) $(METAL_FINAL_DIR)/rroi.odb)
	@mkdir -p $(METAL_REPORT_DIR)
	FINAL_DIR=$(METAL_FINAL_DIR) ENDS_SDC=constraints/rroi_func.sdc ENDS_REPORT=$(METAL_REPORT_DIR)/6_6_setup_all_ends.rpt \
	    $(METAL_RUN) scripts/timing_ends.tcl > $(METAL_LAYOUT_DIR)/6_6_classes.log 2>&1 || { tail -20 $(METAL_LAYOUT_DIR)/6_6_classes.log; exit 1; }
	python3 scripts/timing_classes.py $(METAL_REPORT_DIR)/6_6_setup_all_ends.rpt > $@

$(METAL_HOLD_CLASSES): $(call stamps,scripts/hold_ends.tcl scripts/timing_classes.py $(METAL_COMMON) $(METAL_FINAL_DIR)/rroi.odb)
	@mkdir -p $(METAL_REPORT_DIR)
	FINAL_DIR=$(METAL_FINAL_DIR) ENDS_SDC=constraints/rroi_func.sdc ENDS_REPORT=$(METAL_REPORT_DIR)/6_6_hold_all_ends.rpt \
	    $(METAL_RUN) scripts/hold_ends.tcl > $(METAL_LAYOUT_DIR)/6_6_hold_classes.log 2>&1 || { tail -20 $(METAL_LAYOUT_DIR)/6_6_hold_classes.log; exit 1; }
	python3 scripts/timing_classes.py $(METAL_REPORT_DIR)/6_6_hold_all_ends.rpt > $@

$(METAL_HOLD_SS_CLASSES): $(call stamps,scripts/hold_ends.tcl scripts/timing_classes.py $(METAL_COMMON) $(METAL_FINAL_DIR)/rroi.odb)
	$(call hold_ss_classes,$@,$(METAL_FINAL_DIR),$(METAL_RUN))

metal-classes: $(METAL_CLASSES) $(SPARE_CLASSES) $(METAL_HOLD_CLASSES) $(SPARE_HOLD_CLASSES) $(METAL_HOLD_SS_CLASSES) $(SPARE_HOLD_SS_CLASSES)
	@echo "release 1.5, routed, setup at SS:"; cat $(METAL_CLASSES)
	@echo "release 1.4, routed, setup at SS:"; cat $(SPARE_CLASSES)
	@echo "release 1.5, routed, hold at FF:"; cat $(METAL_HOLD_CLASSES)
	@echo "release 1.4, routed, hold at FF:"; cat $(SPARE_HOLD_CLASSES)
	@echo "release 1.5, routed, hold at SS:"; cat $(METAL_HOLD_SS_CLASSES)
	@echo "release 1.4, routed, hold at SS:"; cat $(SPARE_HOLD_SS_CLASSES)

# ---------------------------------------------------------------- pins
# The release keeps release 1.1's pins: its abstract must list the same
# pins with the same shapes.
.PHONY: metal-check-pins metal-check-pins-bad
metal-check-pins:
	@$(RUN_CHECK) metal-pins $(CHECK_DIR)/metal/pins.log 60 '^PINS PASS' \
	    python3 scripts/compare_lef_pins.py $(ECO_VIEWS_DIR)/rroi.lef $(METAL_VIEWS_DIR)/rroi.lef

metal-check-pins-bad:
	@mkdir -p $(CHECK_DIR)/metal/pins_bad
	python3 scripts/compare_lef_pins.py --shift ring_out_data[3] $(METAL_VIEWS_DIR)/rroi.lef $(CHECK_DIR)/metal/pins_bad/rroi.lef
	@$(RUN_CHECK) --expect-fail '^PINS FAIL: ring_out_data\[3\]' metal-pins-moved $(CHECK_DIR)/metal/pins_bad/pins.log 60 '^PINS PASS' \
	    python3 scripts/compare_lef_pins.py $(ECO_VIEWS_DIR)/rroi.lef $(CHECK_DIR)/metal/pins_bad/rroi.lef

# ---------------------------------------------------------------- spare and tie cells
# Each pin that the edit moves must be on the edit's net, and every other
# pin of the spare cells (and of the tie cells with the read terms they
# drive) must be on its net as in release 1.4. The bad inputs are copies of
# the fix's layout with a used spare input left on its tie, an unused spare
# input moved, STATUS bit 3's term left on its TIELO, and the term of
# revision bit 1 moved off its TIEHI.
METAL_CELL_DIR   = $(CHECK_DIR)/metal/cells
METAL_CHECK_DEF ?= $(METAL_FINAL_DEF)
METAL_CELLS      = python3 scripts/check_fix_cells.py $(SPARE_FINAL_DEF)

# instance, pin, net, check, name, expected failure
define metal_cells_bad
	@mkdir -p $(METAL_CELL_DIR)_bad
	python3 scripts/break_fix.py $(METAL_CHECK_DEF) $(METAL_CELL_DIR)_bad/$(5).def $(1) $(2) $(3)
	@$(RUN_CHECK) --expect-fail '$(6)' $(5) $(METAL_CELL_DIR)_bad/$(5).log 300 '^FIX CELLS PASS' \
	    python3 scripts/check_fix_cells.py --cells $(4) $(SPARE_FINAL_DEF) $(METAL_CELL_DIR)_bad/$(5).def flow/metal_edit.txt
endef

.PHONY: metal-check-spares metal-check-spares-bad metal-check-tie-bits metal-check-tie-bits-bad
metal-check-spares:
	@$(RUN_CHECK) metal-spares $(METAL_CELL_DIR)/spares.log 300 '^FIX CELLS PASS' \
	    python3 scripts/check_fix_cells.py --cells spares $(SPARE_FINAL_DEF) $(METAL_CHECK_DEF) flow/metal_edit.txt

metal-check-spares-bad:
	$(call metal_cells_bad,spare_g27_ao0,A2,spare_g27_low,spares,spares-used-on-tie,^FAIL spare_g27_ao0/A2 is on spare_g27_low)
	$(call metal_cells_bad,spare_g27_nand1,A,metal_drop_hold,spares,spares-unused-moved,^FAIL spare_g27_nand1/A moved)

metal-check-tie-bits:
	@$(RUN_CHECK) metal-tie-bits $(METAL_CELL_DIR)/ties.log 300 '^FIX CELLS PASS' \
	    python3 scripts/check_fix_cells.py --cells ties $(SPARE_FINAL_DEF) $(METAL_CHECK_DEF) flow/metal_edit.txt

metal-check-tie-bits-bad:
	$(call metal_cells_bad,$(word 1,$(METAL_STATUS3_TERM)),$(word 2,$(METAL_STATUS3_TERM)),$(METAL_STATUS3_TIE),ties,ties-bit3-on-tie,^FAIL _088089_/C2 is on _050807_)
	$(call metal_cells_bad,_088081_,A1,_050786_,ties,ties-revision1-moved,^FAIL _088081_/A1 moved)

# ---------------------------------------------------------------- own checks
# Release 1.0's own checks pointed at the fix's layout, netlist, RTL, views
# and sign-off report: the scan shift and the reset from X run on the fix's
# routed netlist, whose chains are release 1.4's.
METAL_CHECK_VARS = CHECK_DIR=build/checks/metal ROUTED=$(METAL_FINAL_DIR)/rroi SCAN_ORDER=$(SPARE_LAYOUT_DIR)/scan_chains.txt \
                   PLACED_DEF=$(SPARE_PLACED_DEF) FLOORPLAN_LOG=$(SPARE_START_LOG) \
                   XPROP_NETLIST=$(METAL_FINAL_NETLIST) XPROP_RTL="$(METAL_RTL_FILES)" XPROP_BAD_SRC=$(METAL_SRC)/rtl \
                   VIEWS_DIR=$(METAL_VIEWS_DIR) VIEW_CHECK_DIR=build/checks/metal/views \
                   SIGNOFF_REPORTS=build/signoff/rroi-metal/report.json

METAL_OWN_CHECKS = metal-check-pins metal-equivalence metal-rtl-equivalence metal-check-spares metal-check-tie-bits

.PHONY: metal-own-checks metal-own-checks-bad
metal-own-checks:
	@$(MAKE) --no-print-directory own-checks $(METAL_CHECK_VARS)
	$(call summary,$(METAL_OWN_CHECKS),release 1.5 checks)

metal-own-checks-bad:
	@$(MAKE) --no-print-directory own-checks-bad $(METAL_CHECK_VARS)
	$(call summary,$(addsuffix -bad,$(METAL_OWN_CHECKS)) metal-bench-release14,release 1.5 bad-input demonstrations)

# ---------------------------------------------------------------- picture
# Release 1.4's layout with the fix's spares and read terms ringed and its
# added and removed wires drawn, for the README.
METAL_PICTURE = doc/images/rroi_metal_fix.png

.PHONY: metal-picture
metal-picture: $(METAL_FINAL_DEF)
	@mkdir -p $(dir $(METAL_PICTURE))
	$(KLAYOUT) -zz -r scripts/metal_picture.py -rd start=$(SPARE_FINAL_DEF) -rd final=$(METAL_FINAL_DEF) \
	    -rd edit=flow/metal_edit.txt -rd lefs="$(SPARE_PICTURE_LEFS)" -rd scripts=$(CURDIR)/scripts -rd out=$(METAL_PICTURE)

# ---------------------------------------------------------------- bench on release 1.4
# Release 1.5's bench on release 1.4's RTL, which lacks the flag and reads
# revision 0x02: the errors and ring runs must fail on STATUS bit 3 and on
# the ID.
METAL_OLD_SRC = $(METAL_DIR)/src_release14
METAL_OLD_LOG = $(CHECK_DIR)/metal/bench_release14/signoff.log

.PHONY: metal-bench-release14
metal-bench-release14:
	rm -rf $(METAL_OLD_SRC)
	mkdir -p $(METAL_OLD_SRC)
	cp -r rtl tb design.json $(METAL_OLD_SRC)/
	for patch in rtl tb bank_gate tie_bits tb_drop; do patch -p1 -s -d $(METAL_OLD_SRC) < eco/$$patch.patch || exit 1; done
	python3 scripts/eco_design.py $(METAL_OLD_SRC)
	@$(RUN_CHECK) --expect-fail 'fail run/test=errors: BENCH FAIL .*ring register 05 reads 00000006, expected 0000000c' metal-bench-release14 \
	    $(METAL_OLD_LOG) 1200 '^SIGNOFF PASS' \
	    signoff run signoff/rroi_metal.toml -D src=$(METAL_OLD_SRC) --only design,bench -j 4 --out build/signoff/metal-bench-release14
	@grep -q "fail run/test=ring: BENCH FAIL .*reads 524f4902, expected 524f4903" $(METAL_OLD_LOG) \
	    || { echo "FAIL metal-bench-release14: test=ring did not fail ($(METAL_OLD_LOG))"; exit 1; }
	@echo "PASS metal-bench-release14: test=ring failed as expected"
