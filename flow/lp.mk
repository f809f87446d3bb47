# ============================================================================
# lp.mk : release 1.3, bank clocks gated for power
# ============================================================================
# Included by the top Makefile after flow/flow.mk, flow/eco.mk and
# flow/grade_1067.mk. Release 1.3 is release 1.1's RTL with each bank's
# clock gated by its registered enable (eco/bank_gate.patch), built anew
# from synthesis at 1066.6 ps in release 1.1's outline and pins. It has its
# own copy of the sources, synthesis, layout stages, final layout and views,
# all under build/lp; the other releases' builds are read, never written.

LP_DIR           = build/lp
LP_SRC           = $(LP_DIR)/src
LP_RTL_FILES     = $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_PATCHES       = $(ECO_PATCHES) eco/bank_gate.patch
LP_SYNTH_DIR     = $(LP_DIR)/synth
LP_SYNTH_NETLIST = $(LP_SYNTH_DIR)/rroi.v
LP_LAYOUT_DIR    = $(LP_DIR)/layout
LP_FINAL_DIR     = $(LP_DIR)/final
LP_REPORT_DIR    = $(LP_LAYOUT_DIR)/reports
LP_PLACED_DEF    = $(LP_LAYOUT_DIR)/3_4_detail_place.def
LP_PLACED_NETLIST = $(LP_LAYOUT_DIR)/3_4_detail_place.v

.PHONY: lp-source lp-synth lp-floorplan lp-place lp-cts lp-global-route lp-route
.PHONY: lp-final lp-reports lp-gds lp-views lp-layout lp

# ---------------------------------------------------------------- sources
# Release 1.1's copy (rtl/ with both eco/ patches) with the bank gate
# applied after them, made afresh in the release's folder.
LP_COPIED = $(LP_SRC)/copied

$(LP_COPIED): $(call stamps,$(RTL_FILES) $(ECO_TB_FILES) design.json $(LP_PATCHES) scripts/eco_design.py)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb design.json $(LP_SRC)/
	patch -p1 -s -d $(LP_SRC) < eco/rtl.patch
	patch -p1 -s -d $(LP_SRC) < eco/tb.patch
	patch -p1 -s -d $(LP_SRC) < eco/bank_gate.patch
	python3 scripts/eco_design.py $(LP_SRC)
	touch $@

$(LP_RTL_FILES) $(LP_SRC)/design.json: $(LP_COPIED)

lp-source: $(LP_COPIED)
lp-synth: $(LP_SYNTH_NETLIST)

# ---------------------------------------------------------------- layout stages
# Release 1.0's stage scripts run unchanged on the release's netlist, with
# release 1.0's settings and constraints, since the clock is the same. The
# clock tree stage is the release's own (flow/cts_lp.tcl).
LP_COMMON = flow/settings.tcl $(SDC_FILES)
LP_RUN    = $(call layout_run_netlist,$(LP_LAYOUT_DIR),$(LP_SYNTH_NETLIST))
LP_POWER_GATE = $(LP_LAYOUT_DIR)/4_2_power_gate.txt

# stage name, script, earlier stage and other inputs
define lp_stage
$(LP_LAYOUT_DIR)/$(1).odb: $(call stamps,flow/$(2).tcl $(LP_COMMON) $(3))
	@mkdir -p $(LP_LAYOUT_DIR)
	$$(LP_RUN) flow/$(2).tcl > $(LP_LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(LP_LAYOUT_DIR)/$(1).log; exit 1; }
$(LP_LAYOUT_DIR)/$(1).def: $(LP_LAYOUT_DIR)/$(1).odb
endef

$(eval $(call lp_stage,2_1_floorplan,floorplan,$(LP_SYNTH_NETLIST) flow/tracks.tcl))
$(eval $(call lp_stage,2_2_macros,macros,$(LP_LAYOUT_DIR)/2_1_floorplan.odb))
$(eval $(call lp_stage,2_3_pins,pins,$(LP_LAYOUT_DIR)/2_2_macros.odb))
$(eval $(call lp_stage,2_4_power,power,$(LP_LAYOUT_DIR)/2_3_pins.odb))
$(eval $(call lp_stage,2_5_scan_swap,scan_swap,$(LP_LAYOUT_DIR)/2_4_power.odb))
$(eval $(call lp_stage,3_1_global_place,global_place,$(LP_LAYOUT_DIR)/2_5_scan_swap.odb))
$(eval $(call lp_stage,3_2_scan_stitch,scan_stitch,$(LP_LAYOUT_DIR)/3_1_global_place.odb))
$(eval $(call lp_stage,3_3_repair,repair,$(LP_LAYOUT_DIR)/3_2_scan_stitch.odb))
$(eval $(call lp_stage,3_4_detail_place,detail_place,$(LP_LAYOUT_DIR)/3_3_repair.odb))
$(eval $(call lp_stage,4_1_cts,cts_lp,$(LP_LAYOUT_DIR)/3_4_detail_place.odb flow/settings_lp.tcl $(FLOW_SDC)))
$(eval $(call lp_stage,5_1_global_route,global_route,$(LP_LAYOUT_DIR)/4_1_cts.odb $(LP_POWER_GATE) $(FLOW_SDC)))
$(eval $(call lp_stage,5_2_detail_route,detail_route,$(LP_LAYOUT_DIR)/5_1_global_route.odb $(FLOW_SDC)))
$(eval $(call lp_stage,5_3_fill,fill,$(LP_LAYOUT_DIR)/5_2_detail_route.odb))

$(LP_PLACED_NETLIST): $(LP_LAYOUT_DIR)/3_4_detail_place.odb

# ---------------------------------------------------------------- power gate
# Routing starts only when the workload power estimated on the tree stage's
# netlist (tools/power_estimate.mk) lies 0.5 mW or more under the 58.0 mW
# goal, about twice the estimate's error against release 1.1's sign-off,
# and the tree stage's setup and hold slack are positive.
LP_POWER_CEILING = 57.5
LP_POWER_GATE_CHECK = python3 scripts/check_power_gate.py $(LP_DIR)/power_estimate/4_1_cts/estimated.rpt \
                      $(LP_LAYOUT_DIR)/4_1_cts.log

$(LP_POWER_GATE): $(LP_LAYOUT_DIR)/4_1_cts.odb scripts/check_power_gate.py
	$(MAKE) --no-print-directory lp-power-estimate LP_POWER_STAGE=4_1_cts
	$(LP_POWER_GATE_CHECK) --ceiling $(LP_POWER_CEILING) > $@ || { cat $@; rm -f $@; exit 1; }
	@cat $@

.PHONY: lp-power-gate lp-check-power-gate lp-check-power-gate-bad
lp-power-gate: $(LP_POWER_GATE)

lp-check-power-gate:
	@$(RUN_CHECK) power-gate $(CHECK_DIR)/lp/power_gate.log 60 '^POWER GATE PASS' \
	    $(LP_POWER_GATE_CHECK) --ceiling $(LP_POWER_CEILING)

# The same estimate held to a ceiling of 57.0 mW, which it exceeds.
lp-check-power-gate-bad:
	@$(RUN_CHECK) --expect-fail '^FAIL power gate: estimate [0-9.]+ mW above 57.00 mW' power-gate-57.0 \
	    $(CHECK_DIR)/lp/power_gate_bad.log 60 '^POWER GATE PASS' $(LP_POWER_GATE_CHECK) --ceiling 57.0

# Placed timing at the slow corner with ideal clocks, and the worst slack
# of each class of paths.
LP_PLACE_REPORT = $(LP_REPORT_DIR)/3_5_classes.rpt
$(LP_PLACE_REPORT): $(call stamps,flow/report_place_lp.tcl flow/report_place.tcl scripts/timing_classes.py $(LP_COMMON) $(LP_LAYOUT_DIR)/3_4_detail_place.odb)
	$(LP_RUN) flow/report_place_lp.tcl > $(LP_LAYOUT_DIR)/3_5_report.log 2>&1 || { tail -20 $(LP_LAYOUT_DIR)/3_5_report.log; exit 1; }
	python3 scripts/timing_classes.py $(LP_REPORT_DIR)/3_5_setup_all_ends.rpt > $@
	@cat $(LP_REPORT_DIR)/3_5_summary.rpt $@

lp-floorplan: $(LP_LAYOUT_DIR)/2_5_scan_swap.odb
lp-place: $(LP_PLACE_REPORT)
lp-cts: $(LP_LAYOUT_DIR)/4_1_cts.odb
lp-global-route: $(LP_LAYOUT_DIR)/5_1_global_route.odb
lp-route: $(LP_LAYOUT_DIR)/5_3_fill.odb

# ---------------------------------------------------------------- final layout
LP_FINAL_DEF     = $(LP_FINAL_DIR)/rroi.def
LP_FINAL_NETLIST = $(LP_FINAL_DIR)/rroi.v
LP_FINAL_GDS     = $(LP_FINAL_DIR)/rroi.gds
LP_FINAL_SPEFS   = $(addprefix $(LP_FINAL_DIR)/rroi,.spef _ss.spef _ff.spef)
LP_REPORTS       = $(addprefix $(LP_REPORT_DIR)/6_2_,$(addsuffix .rpt,func_slow func_typical func_fast shift_slow shift_fast))

$(LP_FINAL_DIR)/rroi.odb: $(call stamps,flow/final.tcl $(LP_COMMON) $(LP_LAYOUT_DIR)/5_3_fill.odb)
	@mkdir -p $(LP_FINAL_DIR)
	FINAL_DIR=$(LP_FINAL_DIR) $(LP_RUN) flow/final.tcl > $(LP_LAYOUT_DIR)/6_1_final.log 2>&1 || { tail -20 $(LP_LAYOUT_DIR)/6_1_final.log; exit 1; }
$(LP_FINAL_DEF) $(LP_FINAL_NETLIST) $(LP_FINAL_SPEFS): $(LP_FINAL_DIR)/rroi.odb

$(LP_REPORT_DIR)/6_2_%.rpt: $(call stamps,flow/report_final.tcl $(LP_COMMON) $(LP_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(LP_FINAL_DIR) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(LP_RUN) flow/report_final.tcl > $(LP_LAYOUT_DIR)/6_2_$*.log 2>&1 || { tail -20 $(LP_LAYOUT_DIR)/6_2_$*.log; exit 1; }

# Hold delay cells of the routed netlist by path class.
LP_HOLD_REPORT = $(LP_REPORT_DIR)/6_5_hold_classes.rpt
$(LP_HOLD_REPORT): $(call stamps,scripts/hold_classes.py $(LP_FINAL_NETLIST))
	python3 scripts/hold_classes.py $(LP_FINAL_NETLIST) $(CELL_LEFS) > $@
	@cat $@

$(LP_FINAL_GDS): $(call stamps,scripts/gds_merge.py $(LP_FINAL_DEF))
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd routed=$(LP_FINAL_DEF) -rd out=$@ \
	    -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    > $(LP_LAYOUT_DIR)/6_3_gds.log 2>&1 || { tail -20 $(LP_LAYOUT_DIR)/6_3_gds.log; exit 1; }
	@tail -3 $(LP_LAYOUT_DIR)/6_3_gds.log

lp-final: $(LP_FINAL_DIR)/rroi.odb
lp-reports: $(LP_REPORTS) $(LP_HOLD_REPORT) $(LP_BRANCH_REPORTS)
lp-gds: $(LP_FINAL_GDS)

# ---------------------------------------------------------------- hand-off views
# Written as release 1.0's are (flow.mk), from the release's final layout,
# each corner in a session of its own.
LP_VIEWS_DIR = build/views/lp
LP_VIEWS     = $(addprefix $(LP_VIEWS_DIR)/,$(notdir $(VIEWS)))
LP_VIEW_DEPS = flow/views.tcl $(LP_COMMON) $(VIEWS_SDC)

$(LP_VIEWS_DIR)/rroi_ss.lib $(LP_VIEWS_DIR)/rroi.lef &: $(call stamps,$(LP_VIEW_DEPS) $(LP_FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(LP_VIEWS_DIR)
	FINAL_DIR=$(LP_FINAL_DIR) VIEWS_DIR=$(LP_VIEWS_DIR) VIEW_CORNER=slow $(LP_RUN) flow/views.tcl \
	    > $(LP_VIEWS_DIR)/views_slow.log 2>&1 || { tail -20 $(LP_VIEWS_DIR)/views_slow.log; exit 1; }
$(LP_VIEWS_DIR)/rroi_ff.lib: $(call stamps,$(LP_VIEW_DEPS) $(LP_FINAL_DIR)/rroi_ff.spef)
	@mkdir -p $(LP_VIEWS_DIR)
	FINAL_DIR=$(LP_FINAL_DIR) VIEWS_DIR=$(LP_VIEWS_DIR) VIEW_CORNER=fast $(LP_RUN) flow/views.tcl \
	    > $(LP_VIEWS_DIR)/views_fast.log 2>&1 || { tail -20 $(LP_VIEWS_DIR)/views_fast.log; exit 1; }
$(LP_VIEWS_DIR)/rroi_%.sdc: $(call stamps,flow/views_sdc.tcl $(LP_COMMON) $(LP_FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(LP_VIEWS_DIR)
	FINAL_DIR=$(LP_FINAL_DIR) VIEWS_DIR=$(LP_VIEWS_DIR) VIEW_MODE=$* $(LP_RUN) flow/views_sdc.tcl \
	    > $(LP_VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(LP_VIEWS_DIR)/views_$*.log; exit 1; }
$(LP_VIEWS_DIR)/rroi.gds: $(LP_FINAL_GDS)
	@mkdir -p $(LP_VIEWS_DIR)
	cp $< $@
$(LP_VIEWS_DIR)/rroi.v: $(LP_FINAL_NETLIST)
	@mkdir -p $(LP_VIEWS_DIR)
	cp $< $@
$(LP_VIEWS_DIR)/rroi_%.spef: $(LP_FINAL_DIR)/rroi_%.spef
	@mkdir -p $(LP_VIEWS_DIR)
	cp $< $@

lp-views: $(LP_VIEWS)
lp-layout: lp-final lp-reports lp-gds lp-views
lp: lp-layout

# ---------------------------------------------------------------- floorplan check
# Release 1.0's floorplan check on the release's placed design, with
# release 1.2's ceiling of 48% on the starting utilization.
LP_START_MAX = 48
.PHONY: lp-check-floorplan lp-check-floorplan-bad
lp-check-floorplan: $(LP_PLACED_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(LP_PLACED_DEF) START_LOG=$(LP_LAYOUT_DIR)/2_1_floorplan.log START_MAX=$(LP_START_MAX) \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(LP_LAYOUT_DIR)/check_floorplan.log | grep -v "^\[INFO"; \
	    grep -q "^FLOORPLAN PASS" $(LP_LAYOUT_DIR)/check_floorplan.log

# The same check on a copy of the floorplan log that records 48.1%.
lp-check-floorplan-bad: $(LP_PLACED_DEF)
	@mkdir -p $(CHECK_DIR)/lp/floorplan_bad
	sed -E 's/^(L core: .* utilization )[0-9.]+%/\148.1%/' $(LP_LAYOUT_DIR)/2_1_floorplan.log > $(CHECK_DIR)/lp/floorplan_bad/2_1_floorplan.log
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(LP_PLACED_DEF) START_LOG=$(CHECK_DIR)/lp/floorplan_bad/2_1_floorplan.log START_MAX=$(LP_START_MAX) \
	    $(RUN_CHECK) --expect-fail '^FAIL starting utilization 48.1% at most 48%' floorplan-start-48.1 \
	    $(CHECK_DIR)/lp/floorplan_bad/check.log 600 '^FLOORPLAN PASS' $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# ---------------------------------------------------------------- early sign-off
.PHONY: lp-early
lp-early: $(LP_PLACED_DEF)
	signoff run signoff/rroi_lp.toml --early $(LP_PLACED_DEF) --out build/signoff/rroi-lp-early

# ---------------------------------------------------------------- slack by class
.PHONY: lp-classes
LP_CLASSES = $(LP_REPORT_DIR)/6_6_classes.rpt

$(LP_CLASSES): $(call stamps,scripts/timing_ends.tcl scripts/timing_classes.py $(LP_COMMON) $(LP_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(LP_FINAL_DIR) ENDS_SDC=constraints/rroi_func.sdc ENDS_REPORT=$(LP_REPORT_DIR)/6_6_setup_all_ends.rpt \
	    $(LP_RUN) scripts/timing_ends.tcl > $(LP_LAYOUT_DIR)/6_6_classes.log 2>&1 || { tail -20 $(LP_LAYOUT_DIR)/6_6_classes.log; exit 1; }
	python3 scripts/timing_classes.py $(LP_REPORT_DIR)/6_6_setup_all_ends.rpt > $@

# The worst hold slack of each class at FF, for both releases.
LP_HOLD_CLASSES  = $(LP_REPORT_DIR)/6_6_hold_classes.rpt
ECO_HOLD_CLASSES = $(ECO_REPORT_DIR)/6_6_hold_classes.rpt

$(LP_HOLD_CLASSES): $(call stamps,scripts/hold_ends.tcl scripts/timing_classes.py $(LP_COMMON) $(LP_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(LP_FINAL_DIR) ENDS_SDC=constraints/rroi_func.sdc ENDS_REPORT=$(LP_REPORT_DIR)/6_6_hold_all_ends.rpt \
	    $(LP_RUN) scripts/hold_ends.tcl > $(LP_LAYOUT_DIR)/6_6_hold_classes.log 2>&1 || { tail -20 $(LP_LAYOUT_DIR)/6_6_hold_classes.log; exit 1; }
	python3 scripts/timing_classes.py $(LP_REPORT_DIR)/6_6_hold_all_ends.rpt > $@
$(ECO_HOLD_CLASSES): $(call stamps,scripts/hold_ends.tcl scripts/timing_classes.py $(LAYOUT_COMMON) $(ECO_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(ECO_FINAL_DIR) ENDS_SDC=constraints/rroi_func.sdc ENDS_REPORT=$(ECO_REPORT_DIR)/6_6_hold_all_ends.rpt \
	    $(call layout_run,$(ECO_LAYOUT_DIR)) scripts/hold_ends.tcl > $(ECO_LAYOUT_DIR)/6_6_hold_classes.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/6_6_hold_classes.log; exit 1; }
	python3 scripts/timing_classes.py $(ECO_REPORT_DIR)/6_6_hold_all_ends.rpt > $@

lp-classes: $(LP_CLASSES) $(ECO_CLASSES) $(LP_HOLD_CLASSES) $(ECO_HOLD_CLASSES)
	@echo "release 1.3, routed, setup at SS:"; cat $(LP_CLASSES)
	@echo "release 1.1, routed, setup at SS:"; cat $(ECO_CLASSES)
	@echo "release 1.3, routed, hold at FF:"; cat $(LP_HOLD_CLASSES)
	@echo "release 1.1, routed, hold at FF:"; cat $(ECO_HOLD_CLASSES)

# ---------------------------------------------------------------- own checks
# Release 1.0's own checks pointed at the release's layout, netlists, RTL,
# views and sign-off report.
LP_CHECK_VARS = CHECK_DIR=build/checks/lp ROUTED=$(LP_FINAL_DIR)/rroi SCAN_ORDER=$(LP_LAYOUT_DIR)/scan_chains.txt \
                PLACED_DEF=$(LP_PLACED_DEF) FLOORPLAN_LOG=$(LP_LAYOUT_DIR)/2_1_floorplan.log \
                XPROP_NETLIST=$(LP_SYNTH_NETLIST) XPROP_RTL="$(LP_RTL_FILES)" XPROP_BAD_SRC=$(LP_SRC)/rtl \
                VIEWS_DIR=$(LP_VIEWS_DIR) VIEW_CHECK_DIR=build/checks/lp/views \
                SIGNOFF_REPORTS=build/signoff/rroi-lp/report.json

# The release keeps release 1.1's pins: its abstract must list the same
# pins with the same shapes.
.PHONY: lp-check-pins lp-check-pins-bad lp-own-checks lp-own-checks-bad
lp-check-pins:
	@$(RUN_CHECK) lp-pins $(CHECK_DIR)/lp/pins.log 60 '^PINS PASS' \
	    python3 scripts/compare_lef_pins.py $(ECO_VIEWS_DIR)/rroi.lef $(LP_VIEWS_DIR)/rroi.lef

lp-check-pins-bad:
	@mkdir -p $(CHECK_DIR)/lp/pins_bad
	python3 scripts/compare_lef_pins.py --shift bin_tvalid $(LP_VIEWS_DIR)/rroi.lef $(CHECK_DIR)/lp/pins_bad/rroi.lef
	@$(RUN_CHECK) --expect-fail '^PINS FAIL: bin_tvalid' lp-pins-moved $(CHECK_DIR)/lp/pins_bad/pins.log 60 '^PINS PASS' \
	    python3 scripts/compare_lef_pins.py $(ECO_VIEWS_DIR)/rroi.lef $(CHECK_DIR)/lp/pins_bad/rroi.lef

LP_OWN_CHECKS = lp-check-pins lp-check-floorplan lp-check-branches lp-check-bank-gate lp-rtl-equivalence \
                lp-check-power-gate

lp-own-checks:
	@$(MAKE) --no-print-directory own-checks $(LP_CHECK_VARS)
	$(call summary,$(LP_OWN_CHECKS),release 1.3 checks)

lp-own-checks-bad:
	@$(MAKE) --no-print-directory own-checks-bad $(LP_CHECK_VARS)
	$(call summary,$(addsuffix -bad,$(LP_OWN_CHECKS)),release 1.3 bad-input demonstrations)

# ---------------------------------------------------------------- bank branches
# Every SRAM clock pin is reached from its own bank gate through buffers
# only. The check reads the final layout and fails when it is missing.
LP_BRANCH_DEF  ?= $(LP_FINAL_DEF)
LP_BRANCH_LEFS  = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
LP_BRANCH_DIR   = $(CHECK_DIR)/lp/branches
LP_HUNG_BANK    = 5

.PHONY: lp-check-branches lp-check-branches-bad
lp-check-branches:
	@$(RUN_CHECK) branches $(LP_BRANCH_DIR)/check.log 120 '^BRANCHES PASS' \
	    python3 scripts/check_bank_branches.py $(LP_BRANCH_DEF) $(LP_BRANCH_LEFS)

# Release 1.1's final layout, whose banks hang on ungated taps without a
# gate, and a copy of the release's layout with one bank's chain moved from
# its gate's output to the gate's tap.
lp-check-branches-bad:
	@$(RUN_CHECK) --expect-fail '^BRANCHES FAIL: banks 0 1 2 3 4 5 6 7 failed' branches-release-1.1 \
	    $(LP_BRANCH_DIR)_bad/release_1.1.log 120 '^BRANCHES PASS' \
	    python3 scripts/check_bank_branches.py $(ECO_FINAL_DEF) $(LP_BRANCH_LEFS)
	python3 scripts/hang_bank.py $(LP_BRANCH_DEF) $(LP_BRANCH_DIR)_bad/hung/rroi.def $(LP_HUNG_BANK)
	@$(RUN_CHECK) --expect-fail '^FAIL bank $(LP_HUNG_BANK): chain hung on ungated clk tree net' branches-hung \
	    $(LP_BRANCH_DIR)_bad/hung.log 120 '^BRANCHES PASS' \
	    python3 scripts/check_bank_branches.py $(LP_BRANCH_DIR)_bad/hung/rroi.def $(LP_BRANCH_LEFS)

# ---------------------------------------------------------------- bank branch timing
# Each SRAM clock pin's routed arrival and slew against the mean arrival of
# the registers that drive and take the bank's pins, one corner a session.
LP_BRANCH_REPORTS = $(addprefix $(LP_REPORT_DIR)/6_7_bank_branches_,slow.rpt fast.rpt)

$(LP_REPORT_DIR)/6_7_bank_branches_%.rpt: $(call stamps,scripts/bank_branches.tcl $(LP_COMMON) $(LP_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(LP_FINAL_DIR) BRANCH_CORNER=$* BRANCH_REPORT=$@ \
	    $(LP_RUN) scripts/bank_branches.tcl > $(LP_LAYOUT_DIR)/6_7_bank_branches_$*.log 2>&1 \
	    || { tail -20 $(LP_LAYOUT_DIR)/6_7_bank_branches_$*.log; exit 1; }

.PHONY: lp-branch-timing
lp-branch-timing: $(LP_BRANCH_REPORTS)
	@for report in $(LP_BRANCH_REPORTS); do echo "$$report:"; cat $$report; done

# ---------------------------------------------------------------- picture
# The bank gates, their chain buffers and branch wires, drawn from the
# release's DEF for the README.
LP_PICTURE      = doc/images/rroi_lp_layout.png
LP_PICTURE_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: lp-picture
lp-picture: $(LP_FINAL_DEF)
	@mkdir -p $(dir $(LP_PICTURE))
	$(KLAYOUT) -zz -r scripts/lp_picture.py -rd def=$(LP_FINAL_DEF) -rd lefs="$(LP_PICTURE_LEFS)" \
	    -rd out=$(LP_PICTURE)
