# ============================================================================
# flow.mk : synthesis and layout stages, GDS and hand-off views
# ============================================================================
# A stage runs again only when the content of one of its inputs changes:
# each input is seen through a stamp that holds its checksum and is
# rewritten only when that changes.

BUILD          = build/flow
SYNTH_DIR      = $(BUILD)/synth
LAYOUT_DIR     = $(BUILD)/layout
STAMP_DIR      = $(BUILD)/stamps
# The flow installation's own place, where the environment does not name it
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES      = $(sort $(wildcard rtl/*.v))
SDC_FILES      = constraints/rroi_common.sdc constraints/rroi_func.sdc constraints/rroi_shift.sdc
FLOW_SDC       = constraints/rroi_flow.sdc
VIEWS_SDC      = constraints/rroi_views.sdc
SYNTH_NETLIST  = $(SYNTH_DIR)/rroi.v
PLACED_NETLIST = $(LAYOUT_DIR)/3_4_detail_place.v
PLACED_DEF     = $(LAYOUT_DIR)/3_4_detail_place.def

stamps = $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,$(1)))

.PHONY: stamp-always
$(STAMP_DIR)/%.md5: % stamp-always
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# ---------------------------------------------------------------- layout stages
# stage name, script, earlier stage
LAYOUT_COMMON = flow/settings.tcl $(SDC_FILES)

define layout_stage
$(LAYOUT_DIR)/$(1).odb: $(call stamps,flow/$(2).tcl $(LAYOUT_COMMON) $(3))
	@mkdir -p $(LAYOUT_DIR)
	$$(LAYOUT_RUN) flow/$(2).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
$(LAYOUT_DIR)/$(1).def: $(LAYOUT_DIR)/$(1).odb
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan,$(SYNTH_NETLIST) flow/tracks.tcl))
$(eval $(call layout_stage,2_2_macros,macros,$(LAYOUT_DIR)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_pins,pins,$(LAYOUT_DIR)/2_2_macros.odb))
$(eval $(call layout_stage,2_4_power,power,$(LAYOUT_DIR)/2_3_pins.odb))
$(eval $(call layout_stage,2_5_scan_swap,scan_swap,$(LAYOUT_DIR)/2_4_power.odb))
$(eval $(call layout_stage,3_1_global_place,global_place,$(LAYOUT_DIR)/2_5_scan_swap.odb))
$(eval $(call layout_stage,3_2_scan_stitch,scan_stitch,$(LAYOUT_DIR)/3_1_global_place.odb))
$(eval $(call layout_stage,3_3_repair,repair,$(LAYOUT_DIR)/3_2_scan_stitch.odb))
$(eval $(call layout_stage,3_4_detail_place,detail_place,$(LAYOUT_DIR)/3_3_repair.odb))

$(eval $(call layout_stage,4_1_cts,cts,$(LAYOUT_DIR)/3_4_detail_place.odb $(FLOW_SDC)))
$(eval $(call layout_stage,5_1_global_route,global_route,$(LAYOUT_DIR)/4_1_cts.odb $(FLOW_SDC)))
$(eval $(call layout_stage,5_2_detail_route,detail_route,$(LAYOUT_DIR)/5_1_global_route.odb $(FLOW_SDC)))
$(eval $(call layout_stage,5_3_fill,fill,$(LAYOUT_DIR)/5_2_detail_route.odb))

$(PLACED_NETLIST): $(LAYOUT_DIR)/3_4_detail_place.odb

PLACE_REPORT = $(LAYOUT_DIR)/reports/3_5_summary.rpt
$(PLACE_REPORT): $(call stamps,flow/report_place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_4_detail_place.odb)
	$(LAYOUT_RUN) flow/report_place.tcl > $(LAYOUT_DIR)/3_5_report.log 2>&1 || { tail -20 $(LAYOUT_DIR)/3_5_report.log; exit 1; }
	@cat $@

# ---------------------------------------------------------------- floorplan check
# The check reads the placed DEF in OpenROAD and fails on any miss.
OPENROAD ?= openroad
check-floorplan-run: $(PLACED_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(PLACED_DEF) \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/check_floorplan.log | grep -v "^\[INFO"; \
	    grep -q "^FLOORPLAN PASS" $(LAYOUT_DIR)/check_floorplan.log

# ---------------------------------------------------------------- final layout
# The final stage writes the routed DEF, netlist and database before it
# extracts, since extraction drops the router's patches. Timing is then
# reported in one session for each mode and corner, as sign-off reads it.
FINAL_DIR     = $(BUILD)/final
FINAL_DEF     = $(FINAL_DIR)/rroi.def
FINAL_NETLIST = $(FINAL_DIR)/rroi.v
FINAL_SPEF    = $(FINAL_DIR)/rroi.spef
FINAL_GDS     = $(FINAL_DIR)/rroi.gds
REPORT_DIR    = $(LAYOUT_DIR)/reports
FINAL_REPORTS = $(addprefix $(REPORT_DIR)/6_2_,$(addsuffix .rpt,func_slow func_typical func_fast shift_slow shift_fast))

$(FINAL_DIR)/rroi.odb: $(call stamps,flow/final.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/5_3_fill.odb)
	@mkdir -p $(FINAL_DIR)
	FINAL_DIR=$(FINAL_DIR) $(LAYOUT_RUN) flow/final.tcl > $(LAYOUT_DIR)/6_1_final.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_1_final.log; exit 1; }
$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_DIR)/rroi.odb

$(REPORT_DIR)/6_2_%.rpt: $(call stamps,flow/report_final.tcl $(LAYOUT_COMMON) $(FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(FINAL_DIR) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(LAYOUT_RUN) flow/report_final.tcl > $(LAYOUT_DIR)/6_2_$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_2_$*.log; exit 1; }

# Hold delay cells of the routed netlist by path class.
HOLD_REPORT = $(REPORT_DIR)/6_5_hold_classes.rpt
CELL_LEFS   = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
$(HOLD_REPORT): $(call stamps,scripts/hold_classes.py $(FINAL_NETLIST))
	python3 scripts/hold_classes.py $(FINAL_NETLIST) $(CELL_LEFS) > $@
	@cat $@

# ---------------------------------------------------------------- GDS and picture
# KLayout merges the routed DEF with the kit's cell layouts. The kit has no
# layout for the SRAM, which stays an empty cell that sign-off reads as a
# black box with its LEF pins.
KLAYOUT ?= klayout
GDS_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FINAL_GDS): $(call stamps,scripts/gds_merge.py $(FINAL_DEF))
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd routed=$(FINAL_DEF) -rd out=$@ \
	    -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    > $(LAYOUT_DIR)/6_3_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_3_gds.log; exit 1; }
	@tail -3 $(LAYOUT_DIR)/6_3_gds.log

# The README's picture of the routed block, drawn by OpenROAD from the DEF.
LAYOUT_PICTURE = doc/images/rroi_layout.png
.PHONY: picture-run
picture-run: $(FINAL_DEF)
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DEF) PICTURE=$(LAYOUT_PICTURE) \
	    $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(LAYOUT_DIR)/6_4_picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/6_4_picture.log; exit 1; }

# ---------------------------------------------------------------- hand-off views
# Each Liberty view comes from a session with its corner alone loaded, its
# own corner's parasitics and the constraints without port drivers; the LEF
# comes with the slow one. Each mode's constraints are written flat in a
# session of their own.
VIEWS_DIR   = build/views
VIEW_CODES  = ss ff
FINAL_SPEFS = $(addprefix $(FINAL_DIR)/rroi_,$(addsuffix .spef,$(VIEW_CODES)))
VIEWS       = $(addprefix $(VIEWS_DIR)/,rroi.gds rroi.lef rroi.v rroi_func.sdc rroi_shift.sdc \
                  $(addprefix rroi_,$(addsuffix .lib,$(VIEW_CODES))) $(addprefix rroi_,$(addsuffix .spef,$(VIEW_CODES))))

$(FINAL_SPEFS): $(FINAL_DIR)/rroi.odb

$(VIEWS_DIR)/rroi_ss.lib $(VIEWS_DIR)/rroi.lef &: $(call stamps,flow/views.tcl $(LAYOUT_COMMON) $(VIEWS_SDC) $(FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(VIEWS_DIR)
	FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=slow $(LAYOUT_RUN) flow/views.tcl > $(VIEWS_DIR)/views_slow.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_slow.log; exit 1; }
$(VIEWS_DIR)/rroi_ff.lib: $(call stamps,flow/views.tcl $(LAYOUT_COMMON) $(VIEWS_SDC) $(FINAL_DIR)/rroi_ff.spef)
	@mkdir -p $(VIEWS_DIR)
	FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=fast $(LAYOUT_RUN) flow/views.tcl > $(VIEWS_DIR)/views_fast.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_fast.log; exit 1; }
$(VIEWS_DIR)/rroi_%.sdc: $(call stamps,flow/views_sdc.tcl $(LAYOUT_COMMON) $(FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(VIEWS_DIR)
	FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$* $(LAYOUT_RUN) flow/views_sdc.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }
$(VIEWS_DIR)/rroi.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/rroi.v: $(FINAL_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/rroi_%.spef: $(FINAL_DIR)/rroi_%.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ---------------------------------------------------------------- views read back
# The hand-off views read once as the integrator reads them (tools/views.mk).
# The test top is generated from the block's port list.
VIEW_TOP     = tests/cases/rroi_view_top.v
VIEW_TOP_SDC = tests/cases/rroi_view_top.sdc

view-top:
	python3 scripts/view_top.py rtl/rroi.v $(VIEW_TOP)
