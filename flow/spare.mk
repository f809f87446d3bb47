# ============================================================================
# spare.mk : release 1.4, spare groups and tie-cell constants
# ============================================================================
# Included by the top Makefile after flow/lp.mk. Release 1.4 is release
# 1.3's RTL with its constant read bits on kept tie cells
# (eco/tie_bits.patch), built anew from synthesis in release 1.3's outline,
# macro places and pins, with spare groups placed after global placement.
# It has its own copy of the sources, synthesis, layout stages, final
# layout and views, all under build/spare; the other releases' builds are
# read, never written.

SPARE_DIR           = build/spare
SPARE_SRC           = $(SPARE_DIR)/src
SPARE_PATCHES       = $(LP_PATCHES) eco/tie_bits.patch
SPARE_RTL_FILES     = $(addprefix $(SPARE_SRC)/,$(RTL_FILES) rtl/rroi_tie_bits.v)
SPARE_SYNTH_DIR     = $(SPARE_DIR)/synth
SPARE_SYNTH_NETLIST = $(SPARE_SYNTH_DIR)/rroi.v
SPARE_LAYOUT_DIR    = $(SPARE_DIR)/layout
SPARE_BASE_DIR      = $(SPARE_LAYOUT_DIR)/base
SPARE_FINAL_DIR     = $(SPARE_DIR)/final
SPARE_REPORT_DIR    = $(SPARE_LAYOUT_DIR)/reports
SPARE_PLACED_DEF    = $(SPARE_LAYOUT_DIR)/3_4_detail_place.def
SPARE_PLACED_NETLIST = $(SPARE_LAYOUT_DIR)/3_4_detail_place.v

.PHONY: spare-source spare-synth spare-floorplan spare-place spare-cts spare-global-route spare-route
.PHONY: spare-final spare-reports spare-gds spare-views spare-layout spare

# ---------------------------------------------------------------- sources
# Release 1.3's copy with the tie bits applied after its patches, made
# afresh in the release's folder.
SPARE_COPIED = $(SPARE_SRC)/copied

$(SPARE_COPIED): $(call stamps,$(RTL_FILES) $(ECO_TB_FILES) design.json $(SPARE_PATCHES) scripts/eco_design.py)
	rm -rf $(SPARE_SRC)
	mkdir -p $(SPARE_SRC)
	cp -r rtl tb design.json $(SPARE_SRC)/
	patch -p1 -s -d $(SPARE_SRC) < eco/rtl.patch
	patch -p1 -s -d $(SPARE_SRC) < eco/tb.patch
	patch -p1 -s -d $(SPARE_SRC) < eco/bank_gate.patch
	patch -p1 -s -d $(SPARE_SRC) < eco/tie_bits.patch
	python3 scripts/eco_design.py $(SPARE_SRC)
	touch $@

$(SPARE_RTL_FILES) $(SPARE_SRC)/design.json: $(SPARE_COPIED)

spare-source: $(SPARE_COPIED)
spare-synth: $(SPARE_SYNTH_NETLIST)

# ---------------------------------------------------------------- layout stages
# Release 1.0's stage scripts run unchanged on the release's netlist up to
# global placement, in a folder of their own (layout/base). The spare stage
# (flow/spares.tcl) reads that placement and writes the release's
# 3_1_global_place with the spare groups added, from which the stitch and
# every later stage run as in release 1.3, its tree stage included.
SPARE_COMMON     = flow/settings.tcl $(SDC_FILES)
SPARE_BASE_RUN   = $(call layout_run_netlist,$(SPARE_BASE_DIR),$(SPARE_SYNTH_NETLIST))
SPARE_RUN        = $(call layout_run_netlist,$(SPARE_LAYOUT_DIR),$(SPARE_SYNTH_NETLIST))
SPARE_POWER_GATE = $(SPARE_LAYOUT_DIR)/4_2_power_gate.txt

# stage name, script, earlier stage and other inputs
define spare_base_stage
$(SPARE_BASE_DIR)/$(1).odb: $(call stamps,flow/$(2).tcl $(SPARE_COMMON) $(3))
	@mkdir -p $(SPARE_BASE_DIR)
	$$(SPARE_BASE_RUN) flow/$(2).tcl > $(SPARE_BASE_DIR)/$(1).log 2>&1 || { tail -20 $(SPARE_BASE_DIR)/$(1).log; exit 1; }
endef

define spare_stage
$(SPARE_LAYOUT_DIR)/$(1).odb: $(call stamps,flow/$(2).tcl $(SPARE_COMMON) $(3))
	@mkdir -p $(SPARE_LAYOUT_DIR)
	$$(SPARE_RUN) flow/$(2).tcl > $(SPARE_LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(SPARE_LAYOUT_DIR)/$(1).log; exit 1; }
$(SPARE_LAYOUT_DIR)/$(1).def: $(SPARE_LAYOUT_DIR)/$(1).odb
endef

$(eval $(call spare_base_stage,2_1_floorplan,floorplan,$(SPARE_SYNTH_NETLIST) flow/tracks.tcl))
$(eval $(call spare_base_stage,2_2_macros,macros,$(SPARE_BASE_DIR)/2_1_floorplan.odb))
$(eval $(call spare_base_stage,2_3_pins,pins,$(SPARE_BASE_DIR)/2_2_macros.odb))
$(eval $(call spare_base_stage,2_4_power,power,$(SPARE_BASE_DIR)/2_3_pins.odb))
$(eval $(call spare_base_stage,2_5_scan_swap,scan_swap,$(SPARE_BASE_DIR)/2_4_power.odb))
$(eval $(call spare_base_stage,3_1_global_place,global_place,$(SPARE_BASE_DIR)/2_5_scan_swap.odb))

$(SPARE_LAYOUT_DIR)/3_1_global_place.odb: $(call stamps,flow/spares.tcl $(SPARE_COMMON) $(SPARE_BASE_DIR)/3_1_global_place.odb)
	@mkdir -p $(SPARE_LAYOUT_DIR)
	SPARE_BASE_DIR=$(SPARE_BASE_DIR) $(SPARE_RUN) flow/spares.tcl > $(SPARE_LAYOUT_DIR)/3_1_spares.log 2>&1 \
	    || { tail -20 $(SPARE_LAYOUT_DIR)/3_1_spares.log; exit 1; }
	@grep -E "^(Spare groups|Spare reach|Ring clock groups|L core):" $(SPARE_LAYOUT_DIR)/3_1_spares.log

$(eval $(call spare_stage,3_2_scan_stitch,scan_stitch,$(SPARE_LAYOUT_DIR)/3_1_global_place.odb))
$(eval $(call spare_stage,3_3_repair,repair,$(SPARE_LAYOUT_DIR)/3_2_scan_stitch.odb))
$(eval $(call spare_stage,3_4_detail_place,detail_place,$(SPARE_LAYOUT_DIR)/3_3_repair.odb))

# The tree stage is release 1.3's, run in a folder of its own (layout/tree)
# on the placed design with the spare flip-flops' clock pins taken off. The
# finish step then puts them on the nearest ungated register leaf of their
# clock, sizes the ungated leaf buffers to their loads and repairs timing
# (flow/cts_spare.tcl).
SPARE_TREE_DIR = $(SPARE_LAYOUT_DIR)/tree
SPARE_TREE_RUN = $(call layout_run_netlist,$(SPARE_TREE_DIR),$(SPARE_SYNTH_NETLIST))

$(SPARE_TREE_DIR)/3_4_detail_place.odb: $(call stamps,flow/cts_spare.tcl $(SPARE_COMMON) $(SPARE_LAYOUT_DIR)/3_4_detail_place.odb)
	SPARE_TREE_STEP=detach SPARE_TREE_DIR=$(SPARE_TREE_DIR) $(SPARE_RUN) flow/cts_spare.tcl \
	    > $(SPARE_LAYOUT_DIR)/3_6_spare_clocks.log 2>&1 || { tail -20 $(SPARE_LAYOUT_DIR)/3_6_spare_clocks.log; exit 1; }

$(SPARE_TREE_DIR)/4_1_cts.odb: $(call stamps,flow/cts_lp.tcl $(SPARE_COMMON) $(SPARE_TREE_DIR)/3_4_detail_place.odb flow/settings_lp.tcl $(FLOW_SDC))
	$(SPARE_TREE_RUN) flow/cts_lp.tcl > $(SPARE_TREE_DIR)/4_1_cts.log 2>&1 || { tail -20 $(SPARE_TREE_DIR)/4_1_cts.log; exit 1; }

$(SPARE_LAYOUT_DIR)/4_1_cts.odb: $(call stamps,flow/cts_spare.tcl $(SPARE_COMMON) $(SPARE_TREE_DIR)/4_1_cts.odb $(FLOW_SDC))
	SPARE_TREE_STEP=finish SPARE_TREE_DIR=$(SPARE_TREE_DIR) $(SPARE_RUN) flow/cts_spare.tcl \
	    > $(SPARE_LAYOUT_DIR)/4_1_cts.log 2>&1 || { tail -20 $(SPARE_LAYOUT_DIR)/4_1_cts.log; exit 1; }
	@grep -E "^(Spare flip-flops|Ungated leaf|worst slack)" $(SPARE_LAYOUT_DIR)/4_1_cts.log
$(SPARE_LAYOUT_DIR)/4_1_cts.def: $(SPARE_LAYOUT_DIR)/4_1_cts.odb
$(eval $(call spare_stage,5_1_global_route,global_route,$(SPARE_LAYOUT_DIR)/4_1_cts.odb $(SPARE_POWER_GATE) $(FLOW_SDC)))
$(eval $(call spare_stage,5_2_detail_route,detail_route,$(SPARE_LAYOUT_DIR)/5_1_global_route.odb $(FLOW_SDC)))
$(eval $(call spare_stage,5_3_fill,fill,$(SPARE_LAYOUT_DIR)/5_2_detail_route.odb))

$(SPARE_PLACED_NETLIST): $(SPARE_LAYOUT_DIR)/3_4_detail_place.odb

# ---------------------------------------------------------------- hold ECO
# Delay cells on the ends that the routed, filled layout leaves under 4 ps
# of hold at FF on its extracted parasitics, the touched nets routed again
# and the fill placed anew (flow/hold_eco.tcl). The result stands in a
# folder of its own (layout/eco) under the fill stage's name, which the
# final stage reads.
SPARE_ECO_DIR = $(SPARE_LAYOUT_DIR)/eco

$(SPARE_ECO_DIR)/5_3_fill.odb: $(call stamps,flow/hold_eco.tcl $(SPARE_COMMON) $(FLOW_SDC) $(SPARE_LAYOUT_DIR)/5_3_fill.odb)
	HOLD_ECO_DIR=$(SPARE_ECO_DIR) $(SPARE_RUN) flow/hold_eco.tcl > $(SPARE_LAYOUT_DIR)/5_4_hold_eco.log 2>&1 \
	    || { tail -20 $(SPARE_LAYOUT_DIR)/5_4_hold_eco.log; exit 1; }
	@cat $(SPARE_ECO_DIR)/reports/5_4_hold_eco.rpt

spare-floorplan: $(SPARE_BASE_DIR)/2_5_scan_swap.odb
spare-cts: $(SPARE_LAYOUT_DIR)/4_1_cts.odb
spare-global-route: $(SPARE_LAYOUT_DIR)/5_1_global_route.odb
spare-route: $(SPARE_ECO_DIR)/5_3_fill.odb

# ---------------------------------------------------------------- power gate
# Routing waits, as in release 1.3, for a tree-stage estimate at most
# 57.5 mW with positive setup and hold. The estimate names the spares'
# own share (tools/power_estimate.mk).
SPARE_POWER_GATE_CHECK = python3 scripts/check_power_gate.py $(SPARE_DIR)/power_estimate/4_1_cts/estimated.rpt \
                         $(SPARE_LAYOUT_DIR)/4_1_cts.log

$(SPARE_POWER_GATE): $(SPARE_LAYOUT_DIR)/4_1_cts.odb scripts/check_power_gate.py
	$(MAKE) --no-print-directory spare-power-estimate SPARE_POWER_STAGE=4_1_cts
	$(SPARE_POWER_GATE_CHECK) --ceiling $(LP_POWER_CEILING) > $@ || { cat $@; rm -f $@; exit 1; }
	@cat $@

.PHONY: spare-power-gate spare-check-power-gate spare-check-power-gate-bad
spare-power-gate: $(SPARE_POWER_GATE)

spare-check-power-gate:
	@$(RUN_CHECK) power-gate $(CHECK_DIR)/spare/power_gate.log 60 '^POWER GATE PASS' \
	    $(SPARE_POWER_GATE_CHECK) --ceiling $(LP_POWER_CEILING)

spare-check-power-gate-bad:
	@$(RUN_CHECK) --expect-fail '^FAIL power gate: estimate [0-9.]+ mW above 57.00 mW' power-gate-57.0 \
	    $(CHECK_DIR)/spare/power_gate_bad.log 60 '^POWER GATE PASS' $(SPARE_POWER_GATE_CHECK) --ceiling 57.0

# ---------------------------------------------------------------- placed timing
SPARE_PLACE_REPORT = $(SPARE_REPORT_DIR)/3_5_classes.rpt
$(SPARE_PLACE_REPORT): $(call stamps,flow/report_place_lp.tcl flow/report_place.tcl scripts/timing_classes.py $(SPARE_COMMON) $(SPARE_LAYOUT_DIR)/3_4_detail_place.odb)
	$(SPARE_RUN) flow/report_place_lp.tcl > $(SPARE_LAYOUT_DIR)/3_5_report.log 2>&1 || { tail -20 $(SPARE_LAYOUT_DIR)/3_5_report.log; exit 1; }
	python3 scripts/timing_classes.py $(SPARE_REPORT_DIR)/3_5_setup_all_ends.rpt > $@
	@cat $(SPARE_REPORT_DIR)/3_5_summary.rpt $@
	@echo "spare cells  $$(grep -c '^ *- spare_g' $(SPARE_PLACED_DEF)), among the cells above"

spare-place: $(SPARE_PLACE_REPORT)

# ---------------------------------------------------------------- final layout
SPARE_FINAL_DEF     = $(SPARE_FINAL_DIR)/rroi.def
SPARE_FINAL_NETLIST = $(SPARE_FINAL_DIR)/rroi.v
SPARE_FINAL_GDS     = $(SPARE_FINAL_DIR)/rroi.gds
SPARE_FINAL_SPEFS   = $(addprefix $(SPARE_FINAL_DIR)/rroi,.spef _ss.spef _ff.spef)
SPARE_REPORTS       = $(addprefix $(SPARE_REPORT_DIR)/6_2_,$(addsuffix .rpt,func_slow func_typical func_fast shift_slow shift_fast))
SPARE_ROUTED        = $(SPARE_ECO_DIR)/5_3_fill.odb
SPARE_BRANCH_REPORTS = $(addprefix $(SPARE_REPORT_DIR)/6_7_bank_branches_,slow.rpt fast.rpt)

$(SPARE_FINAL_DIR)/rroi.odb: $(call stamps,flow/final.tcl $(SPARE_COMMON) $(SPARE_ROUTED))
	@mkdir -p $(SPARE_FINAL_DIR)
	FINAL_DIR=$(SPARE_FINAL_DIR) $(call layout_run_netlist,$(SPARE_ECO_DIR),$(SPARE_SYNTH_NETLIST)) flow/final.tcl \
	    > $(SPARE_LAYOUT_DIR)/6_1_final.log 2>&1 || { tail -20 $(SPARE_LAYOUT_DIR)/6_1_final.log; exit 1; }
$(SPARE_FINAL_DEF) $(SPARE_FINAL_NETLIST) $(SPARE_FINAL_SPEFS): $(SPARE_FINAL_DIR)/rroi.odb

$(SPARE_REPORT_DIR)/6_2_%.rpt: $(call stamps,flow/report_final.tcl $(SPARE_COMMON) $(SPARE_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(SPARE_FINAL_DIR) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(SPARE_RUN) flow/report_final.tcl > $(SPARE_LAYOUT_DIR)/6_2_$*.log 2>&1 || { tail -20 $(SPARE_LAYOUT_DIR)/6_2_$*.log; exit 1; }

# Hold delay cells of the routed netlist by path class; the spares' own
# delay cells are named apart and left out.
SPARE_HOLD_REPORT = $(SPARE_REPORT_DIR)/6_5_hold_classes.rpt
$(SPARE_HOLD_REPORT): $(call stamps,scripts/hold_classes.py $(SPARE_FINAL_NETLIST))
	python3 scripts/hold_classes.py $(SPARE_FINAL_NETLIST) $(CELL_LEFS) > $@
	@cat $@

$(SPARE_FINAL_GDS): $(call stamps,scripts/gds_merge.py $(SPARE_FINAL_DEF))
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd routed=$(SPARE_FINAL_DEF) -rd out=$@ \
	    -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    > $(SPARE_LAYOUT_DIR)/6_3_gds.log 2>&1 || { tail -20 $(SPARE_LAYOUT_DIR)/6_3_gds.log; exit 1; }
	@tail -3 $(SPARE_LAYOUT_DIR)/6_3_gds.log

spare-final: $(SPARE_FINAL_DIR)/rroi.odb
spare-reports: $(SPARE_REPORTS) $(SPARE_HOLD_REPORT) $(SPARE_BRANCH_REPORTS)
spare-gds: $(SPARE_FINAL_GDS)

# ---------------------------------------------------------------- hand-off views
SPARE_VIEWS_DIR = build/views/spare
SPARE_VIEWS     = $(addprefix $(SPARE_VIEWS_DIR)/,$(notdir $(VIEWS)))
SPARE_VIEW_DEPS = flow/views.tcl $(SPARE_COMMON) $(VIEWS_SDC)

$(SPARE_VIEWS_DIR)/rroi_ss.lib $(SPARE_VIEWS_DIR)/rroi.lef &: $(call stamps,$(SPARE_VIEW_DEPS) $(SPARE_FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(SPARE_VIEWS_DIR)
	FINAL_DIR=$(SPARE_FINAL_DIR) VIEWS_DIR=$(SPARE_VIEWS_DIR) VIEW_CORNER=slow $(SPARE_RUN) flow/views.tcl \
	    > $(SPARE_VIEWS_DIR)/views_slow.log 2>&1 || { tail -20 $(SPARE_VIEWS_DIR)/views_slow.log; exit 1; }
$(SPARE_VIEWS_DIR)/rroi_ff.lib: $(call stamps,$(SPARE_VIEW_DEPS) $(SPARE_FINAL_DIR)/rroi_ff.spef)
	@mkdir -p $(SPARE_VIEWS_DIR)
	FINAL_DIR=$(SPARE_FINAL_DIR) VIEWS_DIR=$(SPARE_VIEWS_DIR) VIEW_CORNER=fast $(SPARE_RUN) flow/views.tcl \
	    > $(SPARE_VIEWS_DIR)/views_fast.log 2>&1 || { tail -20 $(SPARE_VIEWS_DIR)/views_fast.log; exit 1; }
$(SPARE_VIEWS_DIR)/rroi_%.sdc: $(call stamps,flow/views_sdc.tcl $(SPARE_COMMON) $(SPARE_FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(SPARE_VIEWS_DIR)
	FINAL_DIR=$(SPARE_FINAL_DIR) VIEWS_DIR=$(SPARE_VIEWS_DIR) VIEW_MODE=$* $(SPARE_RUN) flow/views_sdc.tcl \
	    > $(SPARE_VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(SPARE_VIEWS_DIR)/views_$*.log; exit 1; }
$(SPARE_VIEWS_DIR)/rroi.gds: $(SPARE_FINAL_GDS)
	@mkdir -p $(SPARE_VIEWS_DIR)
	cp $< $@
$(SPARE_VIEWS_DIR)/rroi.v: $(SPARE_FINAL_NETLIST)
	@mkdir -p $(SPARE_VIEWS_DIR)
	cp $< $@
$(SPARE_VIEWS_DIR)/rroi_%.spef: $(SPARE_FINAL_DIR)/rroi_%.spef
	@mkdir -p $(SPARE_VIEWS_DIR)
	cp $< $@

spare-views: $(SPARE_VIEWS)
spare-layout: spare-final spare-reports spare-gds spare-views
spare: spare-layout

# ---------------------------------------------------------------- floorplan check
# Release 1.0's floorplan check on the release's placed design. The start
# figure that it bounds at 48% is the spare stage's, which adds the spares'
# area to the floorplan's.
SPARE_START_LOG = $(SPARE_LAYOUT_DIR)/3_1_spares.log

.PHONY: spare-check-floorplan spare-check-floorplan-bad
spare-check-floorplan: $(SPARE_PLACED_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(SPARE_PLACED_DEF) START_LOG=$(SPARE_START_LOG) START_MAX=$(LP_START_MAX) \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(SPARE_LAYOUT_DIR)/check_floorplan.log | grep -v "^\[INFO"; \
	    grep -q "^FLOORPLAN PASS" $(SPARE_LAYOUT_DIR)/check_floorplan.log

# The same check on a copy of the spare stage's log that records 48.1%.
spare-check-floorplan-bad: $(SPARE_PLACED_DEF)
	@mkdir -p $(CHECK_DIR)/spare/floorplan_bad
	sed -E 's/^(L core: .* utilization )[0-9.]+%/\148.1%/' $(SPARE_START_LOG) > $(CHECK_DIR)/spare/floorplan_bad/3_1_spares.log
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(SPARE_PLACED_DEF) START_LOG=$(CHECK_DIR)/spare/floorplan_bad/3_1_spares.log \
	    START_MAX=$(LP_START_MAX) $(RUN_CHECK) --expect-fail '^FAIL starting utilization 48.1% at most 48%' floorplan-start-48.1 \
	    $(CHECK_DIR)/spare/floorplan_bad/check.log 600 '^FLOORPLAN PASS' $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# ---------------------------------------------------------------- early sign-off
.PHONY: spare-early
spare-early: $(SPARE_PLACED_DEF)
	signoff run signoff/rroi_spare.toml --early $(SPARE_PLACED_DEF) --out build/signoff/rroi-spare-early

# ---------------------------------------------------------------- tie bits
# Each of the 13 constant read bits must keep its tie cell on its own term
# of the read multiplexer in the final netlist. The bad input is a copy
# with one bit's tie cell folded into its loads, as synthesis would fold it.
SPARE_TIE_NETLIST ?= $(SPARE_FINAL_NETLIST)
SPARE_TIE_DIR      = $(CHECK_DIR)/spare/tie_bits

.PHONY: spare-check-tie-bits spare-check-tie-bits-bad
spare-check-tie-bits:
	@$(RUN_CHECK) tie-bits $(SPARE_TIE_DIR)/check.log 120 '^TIE BITS PASS' \
	    python3 scripts/check_tie_bits.py $(SPARE_TIE_NETLIST) $(CELL_LEFS)

spare-check-tie-bits-bad:
	@mkdir -p $(SPARE_TIE_DIR)_bad
	python3 scripts/fold_tie_bit.py $(SPARE_TIE_NETLIST) $(SPARE_TIE_DIR)_bad/rroi.v --bit revision:1
	@$(RUN_CHECK) --expect-fail '^FAIL ID bit 1 ' tie-bits-folded $(SPARE_TIE_DIR)_bad/check.log 120 '^TIE BITS PASS' \
	    python3 scripts/check_tie_bits.py $(SPARE_TIE_DIR)_bad/rroi.v $(CELL_LEFS)

# ---------------------------------------------------------------- bank branches
# Release 1.3's checks and reports of the bank branches, on the release's
# final layout.
SPARE_BRANCH_DIR = $(CHECK_DIR)/spare/branches

.PHONY: spare-check-branches spare-check-branches-bad spare-branch-timing
spare-check-branches:
	@$(RUN_CHECK) branches $(SPARE_BRANCH_DIR)/check.log 120 '^BRANCHES PASS' \
	    python3 scripts/check_bank_branches.py $(SPARE_FINAL_DEF) $(LP_BRANCH_LEFS)

spare-check-branches-bad:
	python3 scripts/hang_bank.py $(SPARE_FINAL_DEF) $(SPARE_BRANCH_DIR)_bad/hung/rroi.def $(LP_HUNG_BANK)
	@$(RUN_CHECK) --expect-fail '^FAIL bank $(LP_HUNG_BANK): chain hung on ungated clk tree net' branches-hung \
	    $(SPARE_BRANCH_DIR)_bad/hung.log 120 '^BRANCHES PASS' \
	    python3 scripts/check_bank_branches.py $(SPARE_BRANCH_DIR)_bad/hung/rroi.def $(LP_BRANCH_LEFS)

$(SPARE_REPORT_DIR)/6_7_bank_branches_%.rpt: $(call stamps,scripts/bank_branches.tcl $(SPARE_COMMON) $(SPARE_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(SPARE_FINAL_DIR) BRANCH_CORNER=$* BRANCH_REPORT=$@ \
	    $(SPARE_RUN) scripts/bank_branches.tcl > $(SPARE_LAYOUT_DIR)/6_7_bank_branches_$*.log 2>&1 \
	    || { tail -20 $(SPARE_LAYOUT_DIR)/6_7_bank_branches_$*.log; exit 1; }

spare-branch-timing: $(SPARE_BRANCH_REPORTS)
	@for report in $(SPARE_BRANCH_REPORTS); do echo "$$report:"; cat $$report; done

# ---------------------------------------------------------------- slack by class
# Routed setup at SS and hold at FF by class, beside release 1.3's.
.PHONY: spare-classes
SPARE_CLASSES      = $(SPARE_REPORT_DIR)/6_6_classes.rpt
SPARE_HOLD_CLASSES = $(SPARE_REPORT_DIR)/6_6_hold_classes.rpt

$(SPARE_CLASSES): $(call stamps,scripts/timing_ends.tcl scripts/timing_classes.py $(SPARE_COMMON) $(SPARE_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(SPARE_FINAL_DIR) ENDS_SDC=constraints/rroi_func.sdc ENDS_REPORT=$(SPARE_REPORT_DIR)/6_6_setup_all_ends.rpt \
	    $(SPARE_RUN) scripts/timing_ends.tcl > $(SPARE_LAYOUT_DIR)/6_6_classes.log 2>&1 || { tail -20 $(SPARE_LAYOUT_DIR)/6_6_classes.log; exit 1; }
	python3 scripts/timing_classes.py $(SPARE_REPORT_DIR)/6_6_setup_all_ends.rpt > $@

$(SPARE_HOLD_CLASSES): $(call stamps,scripts/hold_ends.tcl scripts/timing_classes.py $(SPARE_COMMON) $(SPARE_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(SPARE_FINAL_DIR) ENDS_SDC=constraints/rroi_func.sdc ENDS_REPORT=$(SPARE_REPORT_DIR)/6_6_hold_all_ends.rpt \
	    $(SPARE_RUN) scripts/hold_ends.tcl > $(SPARE_LAYOUT_DIR)/6_6_hold_classes.log 2>&1 || { tail -20 $(SPARE_LAYOUT_DIR)/6_6_hold_classes.log; exit 1; }
	python3 scripts/timing_classes.py $(SPARE_REPORT_DIR)/6_6_hold_all_ends.rpt > $@

# Hold at SS by class, for both releases; release 1.3's report is written
# in this release's folder.
SPARE_HOLD_SS_CLASSES = $(SPARE_REPORT_DIR)/6_6_hold_ss_classes.rpt
LP_HOLD_SS_CLASSES    = $(SPARE_REPORT_DIR)/6_6_release13_hold_ss_classes.rpt

# report, final folder, stage runner
define hold_ss_classes
	@mkdir -p $(SPARE_REPORT_DIR)
	FINAL_DIR=$(2) ENDS_CORNER=slow ENDS_SDC=constraints/rroi_func.sdc ENDS_REPORT=$(basename $(1)).ends \
	    $(3) scripts/hold_ends.tcl > $(basename $(1)).log 2>&1 || { tail -20 $(basename $(1)).log; exit 1; }
	python3 scripts/timing_classes.py $(basename $(1)).ends > $(1)
endef

$(SPARE_HOLD_SS_CLASSES): $(call stamps,scripts/hold_ends.tcl scripts/timing_classes.py $(SPARE_COMMON) $(SPARE_FINAL_DIR)/rroi.odb)
	$(call hold_ss_classes,$@,$(SPARE_FINAL_DIR),$(SPARE_RUN))
$(LP_HOLD_SS_CLASSES): $(call stamps,scripts/hold_ends.tcl scripts/timing_classes.py $(LP_COMMON) $(LP_FINAL_DIR)/rroi.odb)
	$(call hold_ss_classes,$@,$(LP_FINAL_DIR),$(call layout_run_netlist,$(SPARE_REPORT_DIR)/release13,$(LP_SYNTH_NETLIST)))

spare-classes: $(SPARE_CLASSES) $(LP_CLASSES) $(SPARE_HOLD_CLASSES) $(LP_HOLD_CLASSES) $(SPARE_HOLD_SS_CLASSES) $(LP_HOLD_SS_CLASSES)
	@echo "release 1.4, routed, setup at SS:"; cat $(SPARE_CLASSES)
	@echo "release 1.3, routed, setup at SS:"; cat $(LP_CLASSES)
	@echo "release 1.4, routed, hold at FF:"; cat $(SPARE_HOLD_CLASSES)
	@echo "release 1.3, routed, hold at FF:"; cat $(LP_HOLD_CLASSES)
	@echo "release 1.4, routed, hold at SS:"; cat $(SPARE_HOLD_SS_CLASSES)
	@echo "release 1.3, routed, hold at SS:"; cat $(LP_HOLD_SS_CLASSES)

# ---------------------------------------------------------------- pins
# The release keeps release 1.1's pins: its abstract must list the same
# pins with the same shapes.
.PHONY: spare-check-pins spare-check-pins-bad
spare-check-pins:
	@$(RUN_CHECK) spare-pins $(CHECK_DIR)/spare/pins.log 60 '^PINS PASS' \
	    python3 scripts/compare_lef_pins.py $(ECO_VIEWS_DIR)/rroi.lef $(SPARE_VIEWS_DIR)/rroi.lef

spare-check-pins-bad:
	@mkdir -p $(CHECK_DIR)/spare/pins_bad
	python3 scripts/compare_lef_pins.py --shift bin_tvalid $(SPARE_VIEWS_DIR)/rroi.lef $(CHECK_DIR)/spare/pins_bad/rroi.lef
	@$(RUN_CHECK) --expect-fail '^PINS FAIL: bin_tvalid' spare-pins-moved $(CHECK_DIR)/spare/pins_bad/pins.log 60 '^PINS PASS' \
	    python3 scripts/compare_lef_pins.py $(ECO_VIEWS_DIR)/rroi.lef $(CHECK_DIR)/spare/pins_bad/rroi.lef

# ---------------------------------------------------------------- spare groups
# Each group's kinds, place and ties, its flip-flops on their clock, scan
# enable and chain, no functional load on a spare output, and the reach of
# every kind from every row. The bad inputs are copies of the layout with
# one spare input floating and with one group removed.
SPARE_CHECK_DEF ?= $(SPARE_FINAL_DEF)
SPARE_CHECK_DIR  = $(CHECK_DIR)/spare/groups
SPARE_CHECK_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# The spare stage places 62 groups: 44 on the tiles and 18 for reach
# (layout/3_1_spares.log). The check holds the layout to that count, so
# that a lost group fails even where its neighbours still reach its rows.
SPARE_GROUPS = 62

.PHONY: spare-check-spares spare-check-spares-bad
spare-check-spares:
	@$(RUN_CHECK) spares $(SPARE_CHECK_DIR)/check.log 300 '^SPARES PASS' \
	    python3 scripts/check_spares.py --groups $(SPARE_GROUPS) $(SPARE_CHECK_DEF) $(SPARE_CHECK_LEFS)

# Group 05, in the south-east corner, is the only one that reaches its
# corner of the rows.
spare-check-spares-bad:
	@mkdir -p $(SPARE_CHECK_DIR)_bad
	python3 scripts/break_spares.py --float spare_g10_nand0/A $(SPARE_CHECK_DEF) $(SPARE_CHECK_DIR)_bad/floating.def
	@$(RUN_CHECK) --expect-fail '^FAIL spare_g10_nand0/A is unconnected' spares-floating \
	    $(SPARE_CHECK_DIR)_bad/floating.log 300 '^SPARES PASS' \
	    python3 scripts/check_spares.py --groups $(SPARE_GROUPS) $(SPARE_CHECK_DIR)_bad/floating.def $(SPARE_CHECK_LEFS)
	python3 scripts/break_spares.py --remove-group 05 $(SPARE_CHECK_DEF) $(SPARE_CHECK_DIR)_bad/no_group.def
	@$(RUN_CHECK) --expect-fail '^FAIL coverage dff: row point' spares-group-removed \
	    $(SPARE_CHECK_DIR)_bad/no_group.log 300 '^SPARES PASS' \
	    python3 scripts/check_spares.py --groups $(SPARE_GROUPS) $(SPARE_CHECK_DIR)_bad/no_group.def $(SPARE_CHECK_LEFS)

# ---------------------------------------------------------------- own checks
# Release 1.0's own checks pointed at the release's layout, netlists, RTL,
# views and sign-off report. The start figure is the spare stage's.
SPARE_CHECK_VARS = CHECK_DIR=build/checks/spare ROUTED=$(SPARE_FINAL_DIR)/rroi SCAN_ORDER=$(SPARE_LAYOUT_DIR)/scan_chains.txt \
                   PLACED_DEF=$(SPARE_PLACED_DEF) FLOORPLAN_LOG=$(SPARE_START_LOG) \
                   XPROP_NETLIST=$(SPARE_SYNTH_NETLIST) XPROP_RTL="$(SPARE_RTL_FILES)" XPROP_BAD_SRC=$(SPARE_SRC)/rtl \
                   VIEWS_DIR=$(SPARE_VIEWS_DIR) VIEW_CHECK_DIR=build/checks/spare/views \
                   SIGNOFF_REPORTS=build/signoff/rroi-spare/report.json

SPARE_OWN_CHECKS = spare-check-pins spare-check-floorplan spare-check-branches spare-rtl-equivalence \
                   spare-check-power-gate spare-check-tie-bits spare-check-spares

.PHONY: spare-own-checks spare-own-checks-bad
spare-own-checks:
	@$(MAKE) --no-print-directory own-checks $(SPARE_CHECK_VARS)
	$(call summary,$(SPARE_OWN_CHECKS),release 1.4 checks)

spare-own-checks-bad:
	@$(MAKE) --no-print-directory own-checks-bad $(SPARE_CHECK_VARS)
	$(call summary,$(addsuffix -bad,$(SPARE_OWN_CHECKS)),release 1.4 bad-input demonstrations)

# ---------------------------------------------------------------- picture
# The final layout with each spare group marked by its clock and ringed
# by its reach, for the README.
SPARE_PICTURE      = doc/images/rroi_spare_layout.png
SPARE_PICTURE_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: spare-picture
spare-picture: $(SPARE_FINAL_DEF)
	@mkdir -p $(dir $(SPARE_PICTURE))
	$(KLAYOUT) -zz -r scripts/spare_picture.py -rd def=$(SPARE_FINAL_DEF) -rd lefs="$(SPARE_PICTURE_LEFS)" \
	    -rd out=$(SPARE_PICTURE)
