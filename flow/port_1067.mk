# ============================================================================
# port_1067.mk : release 1.7, grade 1067 with the port reset fix
# ============================================================================
# Included by the top Makefile after flow/grade_1067.mk. Release 1.7 is
# release 1.2's sources with the four port flops cleared from the reset
# synchronizer (eco/port_reset_1067.patch, eco/tb_port_reset_1067.patch),
# laid out anew at 937.5 ps by the grade's own stages and settings in
# release 1.1's outline and pins. Everything is built under build/port1067;
# the other releases' builds are read, never written.

PORT1067_DIR           = build/port1067
PORT1067_SRC           = $(PORT1067_DIR)/src
PORT1067_PATCHES       = $(ECO_PATCHES) eco/port_reset_1067.patch eco/tb_port_reset_1067.patch
PORT1067_RTL_FILES     = $(addprefix $(PORT1067_SRC)/,$(RTL_FILES))
PORT1067_SYNTH_DIR     = $(PORT1067_DIR)/synth
PORT1067_SYNTH_NETLIST = $(PORT1067_SYNTH_DIR)/rroi.v
PORT1067_LAYOUT_DIR    = $(PORT1067_DIR)/layout
PORT1067_FINAL_DIR     = $(PORT1067_DIR)/final
PORT1067_REPORT_DIR    = $(PORT1067_LAYOUT_DIR)/reports
PORT1067_PLACED_DEF    = $(PORT1067_LAYOUT_DIR)/3_4_detail_place.def
PORT1067_PLACED_NETLIST = $(PORT1067_LAYOUT_DIR)/3_4_detail_place.v

.PHONY: port1067-source port1067-synth port1067-floorplan port1067-place port1067-cts port1067-global-route
.PHONY: port1067-route port1067-final port1067-reports port1067-gds port1067-views port1067-layout port1067

# ---------------------------------------------------------------- sources
# Release 1.2's copy with the fix's RTL and bench patches, made afresh in
# the release's folder, with clk at the grade's period.
PORT1067_COPIED = $(PORT1067_SRC)/copied

$(PORT1067_COPIED): $(call stamps,$(RTL_FILES) $(ECO_TB_FILES) design.json $(PORT1067_PATCHES) scripts/eco_design.py scripts/design_1067.py)
	rm -rf $(PORT1067_SRC)
	mkdir -p $(PORT1067_SRC)
	cp -r rtl tb design.json $(PORT1067_SRC)/
	for patch in $(PORT1067_PATCHES); do patch -p1 -s -d $(PORT1067_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(PORT1067_SRC)
	python3 scripts/design_1067.py $(PORT1067_SRC)/design.json
	touch $@

$(PORT1067_RTL_FILES) $(PORT1067_SRC)/design.json: $(PORT1067_COPIED)

port1067-source: $(PORT1067_COPIED)
port1067-synth: $(PORT1067_SYNTH_NETLIST)

# ---------------------------------------------------------------- layout stages
# The grade's stages, settings and constraints, unchanged.
PORT1067_RUN = $(call layout_run_netlist,$(PORT1067_LAYOUT_DIR),$(PORT1067_SYNTH_NETLIST))

# stage name, script, earlier stage and other inputs
define port1067_stage
$(PORT1067_LAYOUT_DIR)/$(1).odb: $(call stamps,flow/$(2).tcl $(G_COMMON) $(3))
	@mkdir -p $(PORT1067_LAYOUT_DIR)
	$$(PORT1067_RUN) flow/$(2).tcl > $(PORT1067_LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(PORT1067_LAYOUT_DIR)/$(1).log; exit 1; }
$(PORT1067_LAYOUT_DIR)/$(1).def: $(PORT1067_LAYOUT_DIR)/$(1).odb
endef

$(eval $(call port1067_stage,2_1_floorplan,floorplan_1067,$(PORT1067_SYNTH_NETLIST) flow/floorplan.tcl flow/tracks.tcl))
$(eval $(call port1067_stage,2_2_macros,macros,$(PORT1067_LAYOUT_DIR)/2_1_floorplan.odb))
$(eval $(call port1067_stage,2_3_pins,pins,$(PORT1067_LAYOUT_DIR)/2_2_macros.odb))
$(eval $(call port1067_stage,2_4_power,power,$(PORT1067_LAYOUT_DIR)/2_3_pins.odb))
$(eval $(call port1067_stage,2_5_scan_swap,scan_swap,$(PORT1067_LAYOUT_DIR)/2_4_power.odb))
$(eval $(call port1067_stage,3_1_global_place,global_place_1067,$(PORT1067_LAYOUT_DIR)/2_5_scan_swap.odb flow/global_place.tcl))
$(eval $(call port1067_stage,3_2_scan_stitch,scan_stitch,$(PORT1067_LAYOUT_DIR)/3_1_global_place.odb))
$(eval $(call port1067_stage,3_3_repair,repair_1067,$(PORT1067_LAYOUT_DIR)/3_2_scan_stitch.odb))
$(eval $(call port1067_stage,3_4_detail_place,detail_place,$(PORT1067_LAYOUT_DIR)/3_3_repair.odb))
$(eval $(call port1067_stage,4_1_cts,cts_1067,$(PORT1067_LAYOUT_DIR)/3_4_detail_place.odb flow/cts.tcl $(G_FLOW_SDC)))
$(eval $(call port1067_stage,5_1_global_route,global_route_1067,$(PORT1067_LAYOUT_DIR)/4_1_cts.odb flow/global_route.tcl $(G_FLOW_SDC)))
$(eval $(call port1067_stage,5_2_detail_route,detail_route_1067,$(PORT1067_LAYOUT_DIR)/5_1_global_route.odb flow/detail_route.tcl $(G_FLOW_SDC)))
$(eval $(call port1067_stage,5_3_fill,fill,$(PORT1067_LAYOUT_DIR)/5_2_detail_route.odb))

$(PORT1067_PLACED_NETLIST): $(PORT1067_LAYOUT_DIR)/3_4_detail_place.odb

# Placed timing at SS with ideal clocks, and the worst slack by class.
PORT1067_PLACE_REPORT = $(PORT1067_REPORT_DIR)/3_5_classes.rpt
$(PORT1067_PLACE_REPORT): $(call stamps,flow/report_place_1067.tcl flow/report_place.tcl scripts/timing_classes.py $(G_COMMON) $(PORT1067_LAYOUT_DIR)/3_4_detail_place.odb)
	$(PORT1067_RUN) flow/report_place_1067.tcl > $(PORT1067_LAYOUT_DIR)/3_5_report.log 2>&1 || { tail -20 $(PORT1067_LAYOUT_DIR)/3_5_report.log; exit 1; }
	python3 scripts/timing_classes.py $(PORT1067_REPORT_DIR)/3_5_setup_all_ends.rpt > $@
	@cat $(PORT1067_REPORT_DIR)/3_5_summary.rpt $@

port1067-floorplan: $(PORT1067_LAYOUT_DIR)/2_5_scan_swap.odb
port1067-place: $(PORT1067_PLACE_REPORT)
port1067-cts: $(PORT1067_LAYOUT_DIR)/4_1_cts.odb
port1067-global-route: $(PORT1067_LAYOUT_DIR)/5_1_global_route.odb
port1067-route: $(PORT1067_LAYOUT_DIR)/5_3_fill.odb

# ---------------------------------------------------------------- final layout
PORT1067_FINAL_DEF     = $(PORT1067_FINAL_DIR)/rroi.def
PORT1067_FINAL_NETLIST = $(PORT1067_FINAL_DIR)/rroi.v
PORT1067_FINAL_GDS     = $(PORT1067_FINAL_DIR)/rroi.gds
PORT1067_FINAL_SPEFS   = $(addprefix $(PORT1067_FINAL_DIR)/rroi,.spef _ss.spef _ff.spef)
PORT1067_REPORTS       = $(addprefix $(PORT1067_REPORT_DIR)/6_2_,$(addsuffix .rpt,func_slow func_typical func_fast shift_slow shift_fast))

$(PORT1067_FINAL_DIR)/rroi.odb: $(call stamps,flow/final.tcl $(G_COMMON) $(PORT1067_LAYOUT_DIR)/5_3_fill.odb)
	@mkdir -p $(PORT1067_FINAL_DIR)
	FINAL_DIR=$(PORT1067_FINAL_DIR) $(PORT1067_RUN) flow/final.tcl > $(PORT1067_LAYOUT_DIR)/6_1_final.log 2>&1 \
	    || { tail -20 $(PORT1067_LAYOUT_DIR)/6_1_final.log; exit 1; }
$(PORT1067_FINAL_DEF) $(PORT1067_FINAL_NETLIST) $(PORT1067_FINAL_SPEFS): $(PORT1067_FINAL_DIR)/rroi.odb

$(PORT1067_REPORT_DIR)/6_2_%.rpt: $(call stamps,flow/report_final_1067.tcl flow/report_final.tcl $(G_COMMON) $(PORT1067_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(PORT1067_FINAL_DIR) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(PORT1067_RUN) flow/report_final_1067.tcl > $(PORT1067_LAYOUT_DIR)/6_2_$*.log 2>&1 \
	    || { tail -20 $(PORT1067_LAYOUT_DIR)/6_2_$*.log; exit 1; }

# Hold delay cells of the routed netlist by path class.
PORT1067_HOLD_REPORT = $(PORT1067_REPORT_DIR)/6_5_hold_classes.rpt
$(PORT1067_HOLD_REPORT): $(call stamps,scripts/hold_classes.py $(PORT1067_FINAL_NETLIST))
	python3 scripts/hold_classes.py $(PORT1067_FINAL_NETLIST) $(CELL_LEFS) > $@
	@cat $@

$(PORT1067_FINAL_GDS): $(call stamps,scripts/gds_merge.py $(PORT1067_FINAL_DEF))
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd routed=$(PORT1067_FINAL_DEF) -rd out=$@ \
	    -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    > $(PORT1067_LAYOUT_DIR)/6_3_gds.log 2>&1 || { tail -20 $(PORT1067_LAYOUT_DIR)/6_3_gds.log; exit 1; }
	@tail -3 $(PORT1067_LAYOUT_DIR)/6_3_gds.log

port1067-final: $(PORT1067_FINAL_DIR)/rroi.odb
port1067-reports: $(PORT1067_REPORTS) $(PORT1067_HOLD_REPORT)
port1067-gds: $(PORT1067_FINAL_GDS)

# The README's picture of the release's routed block.
PORT1067_PICTURE = doc/images/rroi_port1067_layout.png
.PHONY: port1067-picture
port1067-picture: $(PORT1067_FINAL_DEF)
	@mkdir -p $(dir $(PORT1067_PICTURE))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PORT1067_FINAL_DEF) PICTURE=$(PORT1067_PICTURE) \
	    $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(PORT1067_LAYOUT_DIR)/6_4_picture.log 2>&1 \
	    || { tail -20 $(PORT1067_LAYOUT_DIR)/6_4_picture.log; exit 1; }

# ---------------------------------------------------------------- hand-off views
# Written as the grade's are, each corner in a session of its own.
PORT1067_VIEWS_DIR = build/views/port1067
PORT1067_VIEWS     = $(addprefix $(PORT1067_VIEWS_DIR)/,$(notdir $(VIEWS)))

$(PORT1067_VIEWS_DIR)/rroi_ss.lib $(PORT1067_VIEWS_DIR)/rroi.lef &: $(call stamps,$(G_VIEW_DEPS) $(PORT1067_FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(PORT1067_VIEWS_DIR)
	FINAL_DIR=$(PORT1067_FINAL_DIR) VIEWS_DIR=$(PORT1067_VIEWS_DIR) VIEW_CORNER=slow $(PORT1067_RUN) flow/views_1067.tcl \
	    > $(PORT1067_VIEWS_DIR)/views_slow.log 2>&1 || { tail -20 $(PORT1067_VIEWS_DIR)/views_slow.log; exit 1; }
$(PORT1067_VIEWS_DIR)/rroi_ff.lib: $(call stamps,$(G_VIEW_DEPS) $(PORT1067_FINAL_DIR)/rroi_ff.spef)
	@mkdir -p $(PORT1067_VIEWS_DIR)
	FINAL_DIR=$(PORT1067_FINAL_DIR) VIEWS_DIR=$(PORT1067_VIEWS_DIR) VIEW_CORNER=fast $(PORT1067_RUN) flow/views_1067.tcl \
	    > $(PORT1067_VIEWS_DIR)/views_fast.log 2>&1 || { tail -20 $(PORT1067_VIEWS_DIR)/views_fast.log; exit 1; }
$(PORT1067_VIEWS_DIR)/rroi_%.sdc: $(call stamps,flow/views_sdc_1067.tcl flow/views_sdc.tcl $(G_COMMON) $(PORT1067_FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(PORT1067_VIEWS_DIR)
	FINAL_DIR=$(PORT1067_FINAL_DIR) VIEWS_DIR=$(PORT1067_VIEWS_DIR) VIEW_MODE=$* $(PORT1067_RUN) flow/views_sdc_1067.tcl \
	    > $(PORT1067_VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(PORT1067_VIEWS_DIR)/views_$*.log; exit 1; }
$(PORT1067_VIEWS_DIR)/rroi.gds: $(PORT1067_FINAL_GDS)
	@mkdir -p $(PORT1067_VIEWS_DIR)
	cp $< $@
$(PORT1067_VIEWS_DIR)/rroi.v: $(PORT1067_FINAL_NETLIST)
	@mkdir -p $(PORT1067_VIEWS_DIR)
	cp $< $@
$(PORT1067_VIEWS_DIR)/rroi_%.spef: $(PORT1067_FINAL_DIR)/rroi_%.spef
	@mkdir -p $(PORT1067_VIEWS_DIR)
	cp $< $@

port1067-views: $(PORT1067_VIEWS)
port1067-layout: port1067-final port1067-reports port1067-gds port1067-views
port1067: port1067-layout

# ---------------------------------------------------------------- floorplan check
# Release 1.0's floorplan check with the grade's ceiling of 48%.
.PHONY: port1067-check-floorplan port1067-check-floorplan-bad
port1067-check-floorplan: $(PORT1067_PLACED_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(PORT1067_PLACED_DEF) START_LOG=$(PORT1067_LAYOUT_DIR)/2_1_floorplan.log START_MAX=$(G_START_MAX) \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(PORT1067_LAYOUT_DIR)/check_floorplan.log | grep -v "^\[INFO"; \
	    grep -q "^FLOORPLAN PASS" $(PORT1067_LAYOUT_DIR)/check_floorplan.log

# The same check on a copy of the floorplan log that records 48.1%, and on a
# copy of the placed DEF whose chain 13 is cut at the second inverter of its
# rebuffered scan input, which then hangs on chain 12's input.
PORT1067_BAD_CHAIN_PIN = rebuffer4949 A

port1067-check-floorplan-bad: $(PORT1067_PLACED_DEF)
	@mkdir -p $(CHECK_DIR)/port1067/floorplan_bad
	sed -E 's/^(L core: .* utilization )[0-9.]+%/\148.1%/' $(PORT1067_LAYOUT_DIR)/2_1_floorplan.log > $(CHECK_DIR)/port1067/floorplan_bad/2_1_floorplan.log
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(PORT1067_PLACED_DEF) START_LOG=$(CHECK_DIR)/port1067/floorplan_bad/2_1_floorplan.log START_MAX=$(G_START_MAX) \
	    $(RUN_CHECK) --expect-fail '^FAIL starting utilization 48.1% at most 48%' port1067-floorplan-start-48.1 \
	    $(CHECK_DIR)/port1067/floorplan_bad/check.log 600 '^FLOORPLAN PASS' $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	python3 scripts/break_fix.py $(PORT1067_PLACED_DEF) $(CHECK_DIR)/port1067/floorplan_bad/chain.def \
	    $(PORT1067_BAD_CHAIN_PIN) scan_in_buffered_12
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DIR)/port1067/floorplan_bad/chain.def \
	    $(RUN_CHECK) --expect-fail '^FAIL 32 chains from scan_in to scan_out.*chain 12 ends at' port1067-floorplan-chain-13-cut \
	    $(CHECK_DIR)/port1067/floorplan_bad/chain.log 600 '^FLOORPLAN PASS' $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# ---------------------------------------------------------------- pins
# The release keeps release 1.1's pins: its abstract must list the same
# pins with the same shapes.
.PHONY: port1067-check-pins port1067-check-pins-bad
port1067-check-pins:
	@$(RUN_CHECK) port1067-pins $(CHECK_DIR)/port1067/pins.log 60 '^PINS PASS' \
	    python3 scripts/compare_lef_pins.py $(ECO_VIEWS_DIR)/rroi.lef $(PORT1067_VIEWS_DIR)/rroi.lef

port1067-check-pins-bad:
	@mkdir -p $(CHECK_DIR)/port1067/pins_bad
	python3 scripts/compare_lef_pins.py --shift bin_tvalid $(PORT1067_VIEWS_DIR)/rroi.lef $(CHECK_DIR)/port1067/pins_bad/rroi.lef
	@$(RUN_CHECK) --expect-fail '^PINS FAIL: bin_tvalid' port1067-pins-moved $(CHECK_DIR)/port1067/pins_bad/pins.log 60 '^PINS PASS' \
	    python3 scripts/compare_lef_pins.py $(ECO_VIEWS_DIR)/rroi.lef $(CHECK_DIR)/port1067/pins_bad/rroi.lef

# ---------------------------------------------------------------- own checks
# Release 1.0's own checks pointed at the release's layout, netlists, RTL,
# views, constraints and sign-off report, then the release's own: its pins,
# its floorplan and the proof of its RTL against release 1.2's
# (port1067-rtl-equivalence, tools/tools.mk).
PORT1067_CHECK_VARS = CHECK_DIR=build/checks/port1067 ROUTED=$(PORT1067_FINAL_DIR)/rroi SCAN_ORDER=$(PORT1067_LAYOUT_DIR)/scan_chains.txt \
                      PLACED_DEF=$(PORT1067_PLACED_DEF) FLOORPLAN_LOG=$(PORT1067_LAYOUT_DIR)/2_1_floorplan.log \
                      XPROP_NETLIST=$(PORT1067_SYNTH_NETLIST) XPROP_RTL="$(PORT1067_RTL_FILES)" XPROP_BAD_SRC=$(PORT1067_SRC)/rtl \
                      XPROP_BAD_LINE="bin_tvalid <= 1'b0;" CLOCK_SDC_STEM=constraints/rroi_1067_ VIEWS_DIR=$(PORT1067_VIEWS_DIR) VIEW_CHECK_DIR=build/checks/port1067/views \
                      VIEW_TOP_SDC=tests/cases/rroi_1067_view_top.sdc SIGNOFF_REPORTS=build/signoff/rroi-port1067/report.json

PORT1067_OWN_CHECKS = port1067-check-pins port1067-check-floorplan port1067-rtl-equivalence

.PHONY: port1067-own-checks port1067-own-checks-bad
port1067-own-checks:
	@$(MAKE) --no-print-directory own-checks $(PORT1067_CHECK_VARS)
	$(call summary,$(PORT1067_OWN_CHECKS),release 1.7 checks)

port1067-own-checks-bad:
	@$(MAKE) --no-print-directory own-checks-bad $(PORT1067_CHECK_VARS)
	$(call summary,$(addsuffix -bad,$(PORT1067_OWN_CHECKS)) port1067-bench-release12,release 1.7 bad-input demonstrations)

# ---------------------------------------------------------------- early sign-off
.PHONY: port1067-early
port1067-early: $(PORT1067_PLACED_DEF)
	signoff run signoff/rroi_port1067.toml --early $(PORT1067_PLACED_DEF) --out build/signoff/rroi-port1067-early

# ---------------------------------------------------------------- slack by class
# Routed setup at SS by class, beside release 1.2's (flow/grade_1067.mk).
.PHONY: port1067-classes
PORT1067_CLASSES = $(PORT1067_REPORT_DIR)/6_6_classes.rpt

$(PORT1067_CLASSES): $(call stamps,scripts/timing_ends.tcl scripts/timing_classes.py $(G_COMMON) $(PORT1067_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(PORT1067_FINAL_DIR) ENDS_SDC=constraints/rroi_1067_func.sdc ENDS_REPORT=$(PORT1067_REPORT_DIR)/6_6_setup_all_ends.rpt \
	    $(PORT1067_RUN) scripts/timing_ends.tcl > $(PORT1067_LAYOUT_DIR)/6_6_classes.log 2>&1 \
	    || { tail -20 $(PORT1067_LAYOUT_DIR)/6_6_classes.log; exit 1; }
	python3 scripts/timing_classes.py $(PORT1067_REPORT_DIR)/6_6_setup_all_ends.rpt > $@

port1067-classes: $(PORT1067_CLASSES) $(G_CLASSES)
	@echo "release 1.7, routed, SS, 937.5 ps:"; cat $(PORT1067_CLASSES)
	@echo "release 1.2, routed, SS, 937.5 ps:"; cat $(G_CLASSES)

# ---------------------------------------------------------------- bench on release 1.2
# Release 1.7's bench on release 1.2's RTL, whose port flops clear with
# their units: the core reset run must fail on the ports at the fourth edge.
PORT1067_OLD_SRC     = $(PORT1067_DIR)/src_release12
PORT1067_OLD_LOG     = $(CHECK_DIR)/port1067/bench_release12/signoff.log
PORT1067_OLD_FAILURE = fail run/test=reset_core: BENCH FAIL .*rising edge 4 after rst_n fell samples roi_ready, axi_arvalid, axi_rready, bin_tvalid high

.PHONY: port1067-bench-release12
port1067-bench-release12:
	rm -rf $(PORT1067_OLD_SRC)
	mkdir -p $(PORT1067_OLD_SRC)
	cp -r rtl tb design.json $(PORT1067_OLD_SRC)/
	for patch in $(ECO_PATCHES) eco/tb_port_reset_1067.patch; do patch -p1 -s -d $(PORT1067_OLD_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(PORT1067_OLD_SRC)
	python3 scripts/design_1067.py $(PORT1067_OLD_SRC)/design.json
	@$(RUN_CHECK) --expect-fail '$(PORT1067_OLD_FAILURE)' port1067-bench-release12 \
	    $(PORT1067_OLD_LOG) 1200 '^SIGNOFF PASS' \
	    signoff run signoff/rroi_port1067.toml -D src=$(PORT1067_OLD_SRC) --only design,bench -j 4 --out build/signoff/port1067-bench-release12
