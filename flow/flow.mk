# ============================================================================
# flow.mk : synthesis and layout stages up to placed timing
# ============================================================================
# A stage runs again only when the content of one of its inputs changes:
# each input is seen through a stamp that holds its checksum and is
# rewritten only when that changes.

BUILD          = build/flow
SYNTH_DIR      = $(BUILD)/synth
LAYOUT_DIR     = $(BUILD)/layout
STAMP_DIR      = $(BUILD)/stamps
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES      = $(sort $(wildcard rtl/*.v))
SDC_FILES      = $(wildcard constraints/*.sdc)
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
