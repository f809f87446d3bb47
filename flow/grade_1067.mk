# ============================================================================
# grade_1067.mk : release 1.2, speed grade 1067 (1066.7 MHz)
# ============================================================================
# Included by the top Makefile after flow/flow.mk and flow/eco.mk. The grade
# is release 1.1's RTL re-implemented from synthesis at 937.5 ps in release
# 1.0's outline and pins. It has its own copy of the sources, synthesis,
# layout stages, final layout and views, all under build/1067; release 1.0's
# and 1.1's builds are read, never written.

G_DIR           = build/1067
G_SRC           = $(G_DIR)/src
G_RTL_FILES     = $(addprefix $(G_SRC)/,$(RTL_FILES))
G_SYNTH_DIR     = $(G_DIR)/synth
G_SYNTH_NETLIST = $(G_SYNTH_DIR)/rroi.v
G_LAYOUT_DIR    = $(G_DIR)/layout
G_FINAL_DIR     = $(G_DIR)/final
G_REPORT_DIR    = $(G_LAYOUT_DIR)/reports
G_SDC_FILES     = constraints/rroi_1067_common.sdc constraints/rroi_1067_func.sdc constraints/rroi_1067_shift.sdc
G_FLOW_SDC      = constraints/rroi_1067_flow.sdc
G_VIEWS_SDC     = constraints/rroi_1067_views.sdc
G_PLACED_DEF    = $(G_LAYOUT_DIR)/3_4_detail_place.def
G_PLACED_NETLIST = $(G_LAYOUT_DIR)/3_4_detail_place.v

.PHONY: g1067-source g1067-synth g1067-floorplan g1067-place g1067-cts g1067-global-route g1067-route
.PHONY: g1067-final g1067-reports g1067-gds g1067-views g1067-layout g1067

# ---------------------------------------------------------------- sources
# Release 1.1's copy (rtl/ with both eco/ patches), made afresh in the
# grade's folder, with a design description whose clk runs at the grade's
# period, so that every bench run, the power activity and the reset lengths
# are simulated at 937.5 ps.
G_COPIED = $(G_SRC)/copied

$(G_COPIED): $(call stamps,$(RTL_FILES) $(ECO_TB_FILES) design.json $(ECO_PATCHES) scripts/eco_design.py scripts/design_1067.py)
	rm -rf $(G_SRC)
	mkdir -p $(G_SRC)
	cp -r rtl tb design.json $(G_SRC)/
	patch -p1 -s -d $(G_SRC) < eco/rtl.patch
	patch -p1 -s -d $(G_SRC) < eco/tb.patch
	python3 scripts/eco_design.py $(G_SRC)
	python3 scripts/design_1067.py $(G_SRC)/design.json
	touch $@

$(G_RTL_FILES) $(G_SRC)/design.json: $(G_COPIED)

g1067-source: $(G_COPIED)
g1067-synth: $(G_SYNTH_NETLIST)

# ---------------------------------------------------------------- layout stages
# A stage runs again when the content of its script, the grade's settings
# and constraints, release 1.0's stage that it reuses, or its input changes.
G_COMMON = flow/settings.tcl flow/settings_1067.tcl flow/stage_1067.tcl $(G_SDC_FILES)
G_RUN    = $(call layout_run_netlist,$(G_LAYOUT_DIR),$(G_SYNTH_NETLIST))

# stage name, script, earlier stage and other inputs
define g_stage
$(G_LAYOUT_DIR)/$(1).odb: $(call stamps,flow/$(2).tcl $(G_COMMON) $(3))
	@mkdir -p $(G_LAYOUT_DIR)
	$$(G_RUN) flow/$(2).tcl > $(G_LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(G_LAYOUT_DIR)/$(1).log; exit 1; }
$(G_LAYOUT_DIR)/$(1).def: $(G_LAYOUT_DIR)/$(1).odb
endef

$(eval $(call g_stage,2_1_floorplan,floorplan_1067,$(G_SYNTH_NETLIST) flow/floorplan.tcl flow/tracks.tcl))
$(eval $(call g_stage,2_2_macros,macros,$(G_LAYOUT_DIR)/2_1_floorplan.odb))
$(eval $(call g_stage,2_3_pins,pins,$(G_LAYOUT_DIR)/2_2_macros.odb))
$(eval $(call g_stage,2_4_power,power,$(G_LAYOUT_DIR)/2_3_pins.odb))
$(eval $(call g_stage,2_5_scan_swap,scan_swap,$(G_LAYOUT_DIR)/2_4_power.odb))
$(eval $(call g_stage,3_1_global_place,global_place_1067,$(G_LAYOUT_DIR)/2_5_scan_swap.odb flow/global_place.tcl))
$(eval $(call g_stage,3_2_scan_stitch,scan_stitch,$(G_LAYOUT_DIR)/3_1_global_place.odb))
$(eval $(call g_stage,3_3_repair,repair_1067,$(G_LAYOUT_DIR)/3_2_scan_stitch.odb))
$(eval $(call g_stage,3_4_detail_place,detail_place,$(G_LAYOUT_DIR)/3_3_repair.odb))
$(eval $(call g_stage,4_1_cts,cts_1067,$(G_LAYOUT_DIR)/3_4_detail_place.odb flow/cts.tcl $(G_FLOW_SDC)))
$(eval $(call g_stage,5_1_global_route,global_route_1067,$(G_LAYOUT_DIR)/4_1_cts.odb flow/global_route.tcl $(G_FLOW_SDC)))
$(eval $(call g_stage,5_2_detail_route,detail_route_1067,$(G_LAYOUT_DIR)/5_1_global_route.odb flow/detail_route.tcl $(G_FLOW_SDC)))
$(eval $(call g_stage,5_3_fill,fill,$(G_LAYOUT_DIR)/5_2_detail_route.odb))

$(G_PLACED_NETLIST): $(G_LAYOUT_DIR)/3_4_detail_place.odb

# Placed timing at the slow corner with ideal clocks, and the worst slack
# of each class of paths.
G_PLACE_REPORT = $(G_REPORT_DIR)/3_5_classes.rpt
$(G_PLACE_REPORT): $(call stamps,flow/report_place_1067.tcl flow/report_place.tcl scripts/timing_classes.py $(G_COMMON) $(G_LAYOUT_DIR)/3_4_detail_place.odb)
	$(G_RUN) flow/report_place_1067.tcl > $(G_LAYOUT_DIR)/3_5_report.log 2>&1 || { tail -20 $(G_LAYOUT_DIR)/3_5_report.log; exit 1; }
	python3 scripts/timing_classes.py $(G_REPORT_DIR)/3_5_setup_all_ends.rpt > $@
	@cat $(G_REPORT_DIR)/3_5_summary.rpt $@

g1067-floorplan: $(G_LAYOUT_DIR)/2_5_scan_swap.odb
g1067-place: $(G_PLACE_REPORT)
g1067-cts: $(G_LAYOUT_DIR)/4_1_cts.odb
g1067-global-route: $(G_LAYOUT_DIR)/5_1_global_route.odb
g1067-route: $(G_LAYOUT_DIR)/5_3_fill.odb

# ---------------------------------------------------------------- final layout
G_FINAL_DEF     = $(G_FINAL_DIR)/rroi.def
G_FINAL_NETLIST = $(G_FINAL_DIR)/rroi.v
G_FINAL_GDS     = $(G_FINAL_DIR)/rroi.gds
G_FINAL_SPEFS   = $(addprefix $(G_FINAL_DIR)/rroi,.spef _ss.spef _ff.spef)
G_REPORTS       = $(addprefix $(G_REPORT_DIR)/6_2_,$(addsuffix .rpt,func_slow func_typical func_fast shift_slow shift_fast))

$(G_FINAL_DIR)/rroi.odb: $(call stamps,flow/final.tcl $(G_COMMON) $(G_LAYOUT_DIR)/5_3_fill.odb)
	@mkdir -p $(G_FINAL_DIR)
	FINAL_DIR=$(G_FINAL_DIR) $(G_RUN) flow/final.tcl > $(G_LAYOUT_DIR)/6_1_final.log 2>&1 || { tail -20 $(G_LAYOUT_DIR)/6_1_final.log; exit 1; }
$(G_FINAL_DEF) $(G_FINAL_NETLIST) $(G_FINAL_SPEFS): $(G_FINAL_DIR)/rroi.odb

$(G_REPORT_DIR)/6_2_%.rpt: $(call stamps,flow/report_final_1067.tcl flow/report_final.tcl $(G_COMMON) $(G_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(G_FINAL_DIR) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(G_RUN) flow/report_final_1067.tcl > $(G_LAYOUT_DIR)/6_2_$*.log 2>&1 || { tail -20 $(G_LAYOUT_DIR)/6_2_$*.log; exit 1; }

# Hold delay cells of the routed netlist by path class.
G_HOLD_REPORT = $(G_REPORT_DIR)/6_5_hold_classes.rpt
$(G_HOLD_REPORT): $(call stamps,scripts/hold_classes.py $(G_FINAL_NETLIST))
	python3 scripts/hold_classes.py $(G_FINAL_NETLIST) $(CELL_LEFS) > $@
	@cat $@

$(G_FINAL_GDS): $(call stamps,scripts/gds_merge.py $(G_FINAL_DEF))
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd routed=$(G_FINAL_DEF) -rd out=$@ \
	    -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    > $(G_LAYOUT_DIR)/6_3_gds.log 2>&1 || { tail -20 $(G_LAYOUT_DIR)/6_3_gds.log; exit 1; }
	@tail -3 $(G_LAYOUT_DIR)/6_3_gds.log

g1067-final: $(G_FINAL_DIR)/rroi.odb
g1067-reports: $(G_REPORTS) $(G_HOLD_REPORT)
g1067-gds: $(G_FINAL_GDS)

# The README's picture of the grade's routed block.
G_LAYOUT_PICTURE = doc/images/rroi_1067_layout.png
.PHONY: g1067-picture
g1067-picture: $(G_FINAL_DEF)
	@mkdir -p $(dir $(G_LAYOUT_PICTURE))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(G_FINAL_DEF) PICTURE=$(G_LAYOUT_PICTURE) \
	    $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(G_LAYOUT_DIR)/6_4_picture.log 2>&1 \
	    || { tail -20 $(G_LAYOUT_DIR)/6_4_picture.log; exit 1; }

# ---------------------------------------------------------------- hand-off views
# Written as release 1.0's are (flow.mk), from the grade's final layout and
# constraints, each corner in a session of its own.
G_VIEWS_DIR = build/views/1067
G_VIEWS     = $(addprefix $(G_VIEWS_DIR)/,$(notdir $(VIEWS)))
G_VIEW_DEPS = flow/views_1067.tcl flow/views.tcl $(G_COMMON) $(G_VIEWS_SDC)

$(G_VIEWS_DIR)/rroi_ss.lib $(G_VIEWS_DIR)/rroi.lef &: $(call stamps,$(G_VIEW_DEPS) $(G_FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(G_VIEWS_DIR)
	FINAL_DIR=$(G_FINAL_DIR) VIEWS_DIR=$(G_VIEWS_DIR) VIEW_CORNER=slow $(G_RUN) flow/views_1067.tcl \
	    > $(G_VIEWS_DIR)/views_slow.log 2>&1 || { tail -20 $(G_VIEWS_DIR)/views_slow.log; exit 1; }
$(G_VIEWS_DIR)/rroi_ff.lib: $(call stamps,$(G_VIEW_DEPS) $(G_FINAL_DIR)/rroi_ff.spef)
	@mkdir -p $(G_VIEWS_DIR)
	FINAL_DIR=$(G_FINAL_DIR) VIEWS_DIR=$(G_VIEWS_DIR) VIEW_CORNER=fast $(G_RUN) flow/views_1067.tcl \
	    > $(G_VIEWS_DIR)/views_fast.log 2>&1 || { tail -20 $(G_VIEWS_DIR)/views_fast.log; exit 1; }
$(G_VIEWS_DIR)/rroi_%.sdc: $(call stamps,flow/views_sdc_1067.tcl flow/views_sdc.tcl $(G_COMMON) $(G_FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(G_VIEWS_DIR)
	FINAL_DIR=$(G_FINAL_DIR) VIEWS_DIR=$(G_VIEWS_DIR) VIEW_MODE=$* $(G_RUN) flow/views_sdc_1067.tcl \
	    > $(G_VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(G_VIEWS_DIR)/views_$*.log; exit 1; }
$(G_VIEWS_DIR)/rroi.gds: $(G_FINAL_GDS)
	@mkdir -p $(G_VIEWS_DIR)
	cp $< $@
$(G_VIEWS_DIR)/rroi.v: $(G_FINAL_NETLIST)
	@mkdir -p $(G_VIEWS_DIR)
	cp $< $@
$(G_VIEWS_DIR)/rroi_%.spef: $(G_FINAL_DIR)/rroi_%.spef
	@mkdir -p $(G_VIEWS_DIR)
	cp $< $@

g1067-views: $(G_VIEWS)
g1067-layout: g1067-final g1067-reports g1067-gds g1067-views
g1067: g1067-layout

# ---------------------------------------------------------------- crossbar congestion
# The global router's demand over the crossbar's region, for the grade and
# for release 1.0's global route, which release 1.1's ECO kept.
.PHONY: g1067-congestion
G_CONGESTION   = $(G_REPORT_DIR)/5_1_crossbar_congestion.rpt
REL_CONGESTION = $(REPORT_DIR)/5_1_crossbar_congestion.rpt

$(G_CONGESTION): $(call stamps,scripts/crossbar_congestion.tcl $(G_LAYOUT_DIR)/5_1_global_route.odb)
	CONGESTION_DB=$(G_LAYOUT_DIR)/5_1_global_route.odb CONGESTION_REPORT=$@ \
	    $(call layout_run,$(G_LAYOUT_DIR)) scripts/crossbar_congestion.tcl > $(G_LAYOUT_DIR)/5_1_congestion.log 2>&1 \
	    || { tail -20 $(G_LAYOUT_DIR)/5_1_congestion.log; exit 1; }
$(REL_CONGESTION): $(call stamps,scripts/crossbar_congestion.tcl $(LAYOUT_DIR)/5_1_global_route.odb)
	@mkdir -p $(REPORT_DIR)
	CONGESTION_DB=$(LAYOUT_DIR)/5_1_global_route.odb CONGESTION_REPORT=$@ \
	    $(call layout_run,$(G_LAYOUT_DIR)) scripts/crossbar_congestion.tcl > $(G_LAYOUT_DIR)/5_1_congestion_release10.log 2>&1 \
	    || { tail -20 $(G_LAYOUT_DIR)/5_1_congestion_release10.log; exit 1; }

g1067-congestion: $(G_CONGESTION) $(REL_CONGESTION)
	@echo "grade 1067:"; cat $(G_CONGESTION); echo "release 1.0 and 1.1:"; cat $(REL_CONGESTION)

# ---------------------------------------------------------------- floorplan check
# Release 1.0's floorplan check on the grade's placed design, with the
# grade's ceiling of 48% on the starting utilization.
G_START_MAX = 48
.PHONY: g1067-check-floorplan
g1067-check-floorplan: $(G_PLACED_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(G_PLACED_DEF) START_LOG=$(G_LAYOUT_DIR)/2_1_floorplan.log START_MAX=$(G_START_MAX) \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(G_LAYOUT_DIR)/check_floorplan.log | grep -v "^\[INFO"; \
	    grep -q "^FLOORPLAN PASS" $(G_LAYOUT_DIR)/check_floorplan.log

# The same check on a copy of the floorplan log that records 48.1%.
g1067-check-floorplan-bad: $(G_PLACED_DEF)
	@mkdir -p $(CHECK_DIR)/1067/floorplan_bad
	sed -E 's/^(L core: .* utilization )[0-9.]+%/\148.1%/' $(G_LAYOUT_DIR)/2_1_floorplan.log > $(CHECK_DIR)/1067/floorplan_bad/2_1_floorplan.log
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(G_PLACED_DEF) START_LOG=$(CHECK_DIR)/1067/floorplan_bad/2_1_floorplan.log START_MAX=$(G_START_MAX) \
	    $(RUN_CHECK) --expect-fail '^FAIL starting utilization 48.1% at most 48%' floorplan-start-48.1 \
	    $(CHECK_DIR)/1067/floorplan_bad/check.log 600 '^FLOORPLAN PASS' $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# ---------------------------------------------------------------- own checks
# Release 1.0's own checks pointed at the grade's layout, netlists, RTL,
# views, constraints and sign-off report.
G_CHECK_VARS = CHECK_DIR=build/checks/1067 ROUTED=$(G_FINAL_DIR)/rroi SCAN_ORDER=$(G_LAYOUT_DIR)/scan_chains.txt \
               PLACED_DEF=$(G_PLACED_DEF) FLOORPLAN_LOG=$(G_LAYOUT_DIR)/2_1_floorplan.log \
               XPROP_NETLIST=$(G_SYNTH_NETLIST) XPROP_RTL="$(G_RTL_FILES)" XPROP_BAD_SRC=$(G_SRC)/rtl \
               CLOCK_SDC_STEM=constraints/rroi_1067_ VIEWS_DIR=$(G_VIEWS_DIR) VIEW_CHECK_DIR=build/checks/1067/views \
               VIEW_TOP_SDC=tests/cases/rroi_1067_view_top.sdc SIGNOFF_REPORTS=build/signoff/rroi-1067/report.json

# The grade keeps release 1.1's pins: its abstract must list the same pins
# with the same shapes.
.PHONY: g1067-check-pins g1067-check-pins-bad g1067-own-checks g1067-own-checks-bad
g1067-check-pins:
	@$(RUN_CHECK) 1067-pins $(CHECK_DIR)/1067/pins.log 60 '^PINS PASS' \
	    python3 scripts/compare_lef_pins.py $(ECO_VIEWS_DIR)/rroi.lef $(G_VIEWS_DIR)/rroi.lef

g1067-check-pins-bad:
	@mkdir -p $(CHECK_DIR)/1067/pins_bad
	python3 scripts/compare_lef_pins.py --shift bin_tvalid $(G_VIEWS_DIR)/rroi.lef $(CHECK_DIR)/1067/pins_bad/rroi.lef
	@$(RUN_CHECK) --expect-fail '^PINS FAIL: bin_tvalid' 1067-pins-moved $(CHECK_DIR)/1067/pins_bad/pins.log 60 '^PINS PASS' \
	    python3 scripts/compare_lef_pins.py $(ECO_VIEWS_DIR)/rroi.lef $(CHECK_DIR)/1067/pins_bad/rroi.lef

# The grade carries release 1.1's RTL unchanged: no restructuring patch is
# applied, so its copy must equal release 1.1's file for file. The bad input
# is a copy with one operator of the setup unit changed.
.PHONY: g1067-check-rtl g1067-check-rtl-bad
g1067-check-rtl: $(G_COPIED) $(ECO_COPIED)
	@$(RUN_CHECK) 1067-rtl $(CHECK_DIR)/1067/rtl.log 60 '^RTL PASS' \
	    bash scripts/compare_rtl.sh $(ECO_SRC)/rtl $(G_SRC)/rtl

g1067-check-rtl-bad: $(G_COPIED) $(ECO_COPIED)
	rm -rf $(CHECK_DIR)/1067/rtl_bad && mkdir -p $(CHECK_DIR)/1067/rtl_bad
	cp -r $(G_SRC)/rtl $(CHECK_DIR)/1067/rtl_bad/
	sed -i '0,/ + /s// - /' $(CHECK_DIR)/1067/rtl_bad/rtl/rroi_setup.v
	@$(RUN_CHECK) --expect-fail '^RTL FAIL: Files .*rroi_setup.v' 1067-rtl-changed $(CHECK_DIR)/1067/rtl_bad/rtl.log 60 '^RTL PASS' \
	    bash scripts/compare_rtl.sh $(ECO_SRC)/rtl $(CHECK_DIR)/1067/rtl_bad/rtl

G_OWN_CHECKS = g1067-check-rtl g1067-check-pins g1067-check-floorplan

g1067-own-checks:
	@$(MAKE) --no-print-directory own-checks $(G_CHECK_VARS)
	$(call summary,$(G_OWN_CHECKS),grade 1067 checks)

g1067-own-checks-bad:
	@$(MAKE) --no-print-directory own-checks-bad $(G_CHECK_VARS)
	$(call summary,$(addsuffix -bad,$(G_OWN_CHECKS)),grade 1067 bad-input demonstrations)

# ---------------------------------------------------------------- early sign-off
# The grade's constraints and taps on the placed design.
.PHONY: g1067-early
g1067-early: $(G_PLACED_DEF)
	signoff run signoff/rroi_1067.toml --early $(G_PLACED_DEF) --out build/signoff/rroi-1067-early

# ---------------------------------------------------------------- slack by class
# The routed worst setup slack of each class of paths at SS, for the grade
# and for release 1.1's final layout, each on its own functional constraints.
.PHONY: g1067-classes
G_CLASSES   = $(G_REPORT_DIR)/6_6_classes.rpt
ECO_CLASSES = $(ECO_REPORT_DIR)/6_6_classes.rpt

$(G_CLASSES): $(call stamps,scripts/timing_ends.tcl scripts/timing_classes.py $(G_COMMON) $(G_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(G_FINAL_DIR) ENDS_SDC=constraints/rroi_1067_func.sdc ENDS_REPORT=$(G_REPORT_DIR)/6_6_setup_all_ends.rpt \
	    $(G_RUN) scripts/timing_ends.tcl > $(G_LAYOUT_DIR)/6_6_classes.log 2>&1 || { tail -20 $(G_LAYOUT_DIR)/6_6_classes.log; exit 1; }
	python3 scripts/timing_classes.py $(G_REPORT_DIR)/6_6_setup_all_ends.rpt > $@
$(ECO_CLASSES): $(call stamps,scripts/timing_ends.tcl scripts/timing_classes.py $(LAYOUT_COMMON) $(ECO_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(ECO_FINAL_DIR) ENDS_SDC=constraints/rroi_func.sdc ENDS_REPORT=$(ECO_REPORT_DIR)/6_6_setup_all_ends.rpt \
	    $(call layout_run,$(ECO_LAYOUT_DIR)) scripts/timing_ends.tcl > $(ECO_LAYOUT_DIR)/6_6_classes.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/6_6_classes.log; exit 1; }
	python3 scripts/timing_classes.py $(ECO_REPORT_DIR)/6_6_setup_all_ends.rpt > $@

g1067-classes: $(G_CLASSES) $(ECO_CLASSES)
	@echo "grade 1067, routed, SS, 937.5 ps:"; cat $(G_CLASSES)
	@echo "release 1.1, routed, SS, 1066.6 ps:"; cat $(ECO_CLASSES)
