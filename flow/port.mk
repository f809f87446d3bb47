# ============================================================================
# port.mk : release 1.6, port reset fix on release 1.5's layout
# ============================================================================
# Included by the top Makefile after flow/metal.mk. Release 1.6 is release
# 1.5's RTL with the four port flops cleared from the reset synchronizer
# (eco/port_reset.patch). Its layout is release 1.5's final layout with the
# change made from spare cells in the metal and via layers alone
# (flow/metal.tcl with flow/port_edit.txt). It has its own copy of the
# sources, synthesis, fix stage, final layout and views, all under
# build/port; the other releases' builds are read, never written.

PORT_DIR           = build/port
PORT_SRC           = $(PORT_DIR)/src
PORT_PATCHES       = $(METAL_PATCHES) eco/port_reset.patch eco/tb_port_reset.patch
PORT_RTL_FILES     = $(addprefix $(PORT_SRC)/,$(RTL_FILES) rtl/rroi_tie_bits.v)
PORT_SYNTH_DIR     = $(PORT_DIR)/synth
PORT_SYNTH_NETLIST = $(PORT_SYNTH_DIR)/rroi.v
PORT_LAYOUT_DIR    = $(PORT_DIR)/layout
PORT_FINAL_DIR     = $(PORT_DIR)/final
PORT_REPORT_DIR    = $(PORT_LAYOUT_DIR)/reports

.PHONY: port-source port-synth port-layout port

# ---------------------------------------------------------------- sources
# Release 1.5's copy with the fix's RTL and bench patches applied after
# release 1.5's patches, made afresh in the release's folder.
PORT_COPIED = $(PORT_SRC)/copied

$(PORT_COPIED): $(call stamps,$(RTL_FILES) $(ECO_TB_FILES) design.json $(PORT_PATCHES) scripts/eco_design.py)
	rm -rf $(PORT_SRC)
	mkdir -p $(PORT_SRC)
	cp -r rtl tb design.json $(PORT_SRC)/
	for patch in $(PORT_PATCHES); do patch -p1 -s -d $(PORT_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(PORT_SRC)
	touch $@

$(PORT_RTL_FILES) $(PORT_SRC)/design.json: $(PORT_COPIED)

port-source: $(PORT_COPIED)
port-synth: $(PORT_SYNTH_NETLIST)

# ---------------------------------------------------------------- fix stage
# One session from release 1.5's final layout to the fix's final layout,
# netlist and parasitics; no cell is added, removed, moved or resized, and
# the fill stays where it is.
PORT_FINAL_DEF     = $(PORT_FINAL_DIR)/rroi.def
PORT_FINAL_NETLIST = $(PORT_FINAL_DIR)/rroi.v
PORT_FINAL_GDS     = $(PORT_FINAL_DIR)/rroi.gds
PORT_FINAL_SPEFS   = $(addprefix $(PORT_FINAL_DIR)/rroi,.spef _ss.spef _ff.spef)
PORT_RUN           = $(call layout_run_netlist,$(PORT_LAYOUT_DIR),$(SPARE_SYNTH_NETLIST))

$(PORT_FINAL_DIR)/rroi.odb: $(call stamps,flow/metal.tcl flow/port_edit.txt $(METAL_COMMON) $(METAL_FINAL_DIR)/rroi.odb)
	@mkdir -p $(PORT_LAYOUT_DIR) $(PORT_FINAL_DIR)
	METAL_START=$(METAL_FINAL_DIR) METAL_EDIT=flow/port_edit.txt FINAL_DIR=$(PORT_FINAL_DIR) \
	    $(PORT_RUN) flow/metal.tcl > $(PORT_LAYOUT_DIR)/7_1_metal.log 2>&1 \
	    || { tail -20 $(PORT_LAYOUT_DIR)/7_1_metal.log; exit 1; }
	@grep -E "^(Fix edit|Base layers):" $(PORT_LAYOUT_DIR)/7_1_metal.log
$(PORT_FINAL_DEF) $(PORT_FINAL_NETLIST) $(PORT_FINAL_SPEFS): $(PORT_FINAL_DIR)/rroi.odb

# ---------------------------------------------------------------- fix record
# The nets whose wires or vias changed against release 1.5, the layers that
# carry a change, and every changed net timed at SS and FF.
PORT_LAYERS = $(PORT_REPORT_DIR)/7_3_layers.rpt
PORT_NETS   = $(addprefix $(PORT_REPORT_DIR)/7_4_nets_,slow.rpt fast.rpt)

$(PORT_LAYERS): $(call stamps,scripts/metal_layers.py $(METAL_FINAL_DEF) $(PORT_FINAL_DEF))
	@mkdir -p $(PORT_REPORT_DIR)
	python3 scripts/metal_layers.py $(METAL_FINAL_DEF) $(PORT_FINAL_DEF) --report $@ > /dev/null
	@grep -E "^(nets routed again|special nets|layers)" $@

$(PORT_REPORT_DIR)/7_4_nets_%.rpt: $(call stamps,flow/metal_report.tcl $(METAL_COMMON) $(PORT_LAYERS) $(PORT_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(PORT_FINAL_DIR) REPORT_CORNER=$* METAL_NETS=$(PORT_LAYERS) METAL_REPORT=$@ \
	    $(PORT_RUN) flow/metal_report.tcl > $(PORT_LAYOUT_DIR)/7_4_nets_$*.log 2>&1 \
	    || { tail -20 $(PORT_LAYOUT_DIR)/7_4_nets_$*.log; exit 1; }

.PHONY: port-record
port-record: $(PORT_LAYERS) $(PORT_NETS)
	@cat $^

# ---------------------------------------------------------------- final reports
PORT_REPORTS = $(addprefix $(PORT_REPORT_DIR)/6_2_,$(addsuffix .rpt,func_slow func_typical func_fast shift_slow shift_fast))

$(PORT_REPORT_DIR)/6_2_%.rpt: $(call stamps,flow/report_final.tcl $(METAL_COMMON) $(PORT_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(PORT_FINAL_DIR) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(PORT_RUN) flow/report_final.tcl > $(PORT_LAYOUT_DIR)/6_2_$*.log 2>&1 || { tail -20 $(PORT_LAYOUT_DIR)/6_2_$*.log; exit 1; }

$(PORT_FINAL_GDS): $(call stamps,scripts/gds_merge.py $(PORT_FINAL_DEF))
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd routed=$(PORT_FINAL_DEF) -rd out=$@ \
	    -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    > $(PORT_LAYOUT_DIR)/6_3_gds.log 2>&1 || { tail -20 $(PORT_LAYOUT_DIR)/6_3_gds.log; exit 1; }
	@tail -3 $(PORT_LAYOUT_DIR)/6_3_gds.log

.PHONY: port-final port-reports port-gds port-views
port-final: $(PORT_FINAL_DIR)/rroi.odb
port-reports: $(PORT_REPORTS) $(PORT_LAYERS) $(PORT_NETS)
port-gds: $(PORT_FINAL_GDS)

# ---------------------------------------------------------------- hand-off views
PORT_VIEWS_DIR = build/views/port
PORT_VIEWS     = $(addprefix $(PORT_VIEWS_DIR)/,$(notdir $(VIEWS)))

$(PORT_VIEWS_DIR)/rroi_ss.lib $(PORT_VIEWS_DIR)/rroi.lef &: $(call stamps,$(METAL_VIEW_DEPS) $(PORT_FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(PORT_VIEWS_DIR)
	FINAL_DIR=$(PORT_FINAL_DIR) VIEWS_DIR=$(PORT_VIEWS_DIR) VIEW_CORNER=slow $(PORT_RUN) flow/views.tcl \
	    > $(PORT_VIEWS_DIR)/views_slow.log 2>&1 || { tail -20 $(PORT_VIEWS_DIR)/views_slow.log; exit 1; }
$(PORT_VIEWS_DIR)/rroi_ff.lib: $(call stamps,$(METAL_VIEW_DEPS) $(PORT_FINAL_DIR)/rroi_ff.spef)
	@mkdir -p $(PORT_VIEWS_DIR)
	FINAL_DIR=$(PORT_FINAL_DIR) VIEWS_DIR=$(PORT_VIEWS_DIR) VIEW_CORNER=fast $(PORT_RUN) flow/views.tcl \
	    > $(PORT_VIEWS_DIR)/views_fast.log 2>&1 || { tail -20 $(PORT_VIEWS_DIR)/views_fast.log; exit 1; }
$(PORT_VIEWS_DIR)/rroi_%.sdc: $(call stamps,flow/views_sdc.tcl $(METAL_COMMON) $(PORT_FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(PORT_VIEWS_DIR)
	FINAL_DIR=$(PORT_FINAL_DIR) VIEWS_DIR=$(PORT_VIEWS_DIR) VIEW_MODE=$* $(PORT_RUN) flow/views_sdc.tcl \
	    > $(PORT_VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(PORT_VIEWS_DIR)/views_$*.log; exit 1; }
$(PORT_VIEWS_DIR)/rroi.gds: $(PORT_FINAL_GDS)
	@mkdir -p $(PORT_VIEWS_DIR)
	cp $< $@
$(PORT_VIEWS_DIR)/rroi.v: $(PORT_FINAL_NETLIST)
	@mkdir -p $(PORT_VIEWS_DIR)
	cp $< $@
$(PORT_VIEWS_DIR)/rroi_%.spef: $(PORT_FINAL_DIR)/rroi_%.spef
	@mkdir -p $(PORT_VIEWS_DIR)
	cp $< $@

port-views: $(PORT_VIEWS)

# The sign-off reads the release's copy of the sources and its reference
# synthesis, which the fix itself does not need.
port-layout: port-synth port-final port-reports port-gds port-views
port: port-layout

# ---------------------------------------------------------------- slack by class
# Routed setup at SS, hold at FF and hold at SS by class, beside release
# 1.5's (flow/metal.mk).
.PHONY: port-classes
PORT_CLASSES         = $(PORT_REPORT_DIR)/6_6_classes.rpt
PORT_HOLD_CLASSES    = $(PORT_REPORT_DIR)/6_6_hold_classes.rpt
PORT_HOLD_SS_CLASSES = $(PORT_REPORT_DIR)/6_6_hold_ss_classes.rpt

$(PORT_CLASSES): $(call stamps,scripts/timing_ends.tcl scripts/timing_classes.py $(METAL_COMMON) $(PORT_FINAL_DIR)/rroi.odb)
	@mkdir -p $(PORT_REPORT_DIR)
	FINAL_DIR=$(PORT_FINAL_DIR) ENDS_SDC=constraints/rroi_func.sdc ENDS_REPORT=$(PORT_REPORT_DIR)/6_6_setup_all_ends.rpt \
	    $(PORT_RUN) scripts/timing_ends.tcl > $(PORT_LAYOUT_DIR)/6_6_classes.log 2>&1 || { tail -20 $(PORT_LAYOUT_DIR)/6_6_classes.log; exit 1; }
	python3 scripts/timing_classes.py $(PORT_REPORT_DIR)/6_6_setup_all_ends.rpt > $@

$(PORT_HOLD_CLASSES): $(call stamps,scripts/hold_ends.tcl scripts/timing_classes.py $(METAL_COMMON) $(PORT_FINAL_DIR)/rroi.odb)
	@mkdir -p $(PORT_REPORT_DIR)
	FINAL_DIR=$(PORT_FINAL_DIR) ENDS_SDC=constraints/rroi_func.sdc ENDS_REPORT=$(PORT_REPORT_DIR)/6_6_hold_all_ends.rpt \
	    $(PORT_RUN) scripts/hold_ends.tcl > $(PORT_LAYOUT_DIR)/6_6_hold_classes.log 2>&1 || { tail -20 $(PORT_LAYOUT_DIR)/6_6_hold_classes.log; exit 1; }
	python3 scripts/timing_classes.py $(PORT_REPORT_DIR)/6_6_hold_all_ends.rpt > $@

$(PORT_HOLD_SS_CLASSES): $(call stamps,scripts/hold_ends.tcl scripts/timing_classes.py $(METAL_COMMON) $(PORT_FINAL_DIR)/rroi.odb)
	$(call hold_ss_classes,$@,$(PORT_FINAL_DIR),$(PORT_RUN))

port-classes: $(PORT_CLASSES) $(METAL_CLASSES) $(PORT_HOLD_CLASSES) $(METAL_HOLD_CLASSES) $(PORT_HOLD_SS_CLASSES) $(METAL_HOLD_SS_CLASSES)
	@echo "release 1.6, routed, setup at SS:"; cat $(PORT_CLASSES)
	@echo "release 1.5, routed, setup at SS:"; cat $(METAL_CLASSES)
	@echo "release 1.6, routed, hold at FF:"; cat $(PORT_HOLD_CLASSES)
	@echo "release 1.5, routed, hold at FF:"; cat $(METAL_HOLD_CLASSES)
	@echo "release 1.6, routed, hold at SS:"; cat $(PORT_HOLD_SS_CLASSES)
	@echo "release 1.5, routed, hold at SS:"; cat $(METAL_HOLD_SS_CLASSES)

# ---------------------------------------------------------------- pins
# The release keeps release 1.1's pins: its abstract must list the same
# pins with the same shapes.
.PHONY: port-check-pins port-check-pins-bad
port-check-pins:
	@$(RUN_CHECK) port-pins $(CHECK_DIR)/port/pins.log 60 '^PINS PASS' \
	    python3 scripts/compare_lef_pins.py $(ECO_VIEWS_DIR)/rroi.lef $(PORT_VIEWS_DIR)/rroi.lef

port-check-pins-bad:
	@mkdir -p $(CHECK_DIR)/port/pins_bad
	python3 scripts/compare_lef_pins.py --shift bin_tvalid $(PORT_VIEWS_DIR)/rroi.lef $(CHECK_DIR)/port/pins_bad/rroi.lef
	@$(RUN_CHECK) --expect-fail '^PINS FAIL: bin_tvalid' port-pins-moved $(CHECK_DIR)/port/pins_bad/pins.log 60 '^PINS PASS' \
	    python3 scripts/compare_lef_pins.py $(ECO_VIEWS_DIR)/rroi.lef $(CHECK_DIR)/port/pins_bad/rroi.lef

# ---------------------------------------------------------------- spare and tie cells
# Each spare pin that the edit moves must be on the edit's net, and every
# other pin of the spare cells (and of the tie cells with the read terms they
# drive) must be on its net as in release 1.5. The bad inputs are copies of
# the fix's layout with a used spare input left on its tie, an unused spare
# input moved, and the term of revision bit 4 moved.
PORT_CELL_DIR   = $(CHECK_DIR)/port/cells
PORT_CHECK_DEF ?= $(PORT_FINAL_DEF)

# bin_tvalid's new term and the TIELO it leaves, and its flop with the
# old next value (flow/port_edit.txt), for the bad inputs of the checks.
PORT_BAD_TERM = spare_g24_ao0 A2
PORT_BAD_TIE  = spare_g24_low
PORT_BAD_FLOP = u_datapath.u_out.bin_tvalid$$_DFF_P_
PORT_BAD_NEXT = _055627_

# instance, pin, net, check, name, expected failure
define port_cells_bad
	@mkdir -p $(PORT_CELL_DIR)_bad
	python3 scripts/break_fix.py $(PORT_CHECK_DEF) $(PORT_CELL_DIR)_bad/$(5).def $(1) $(2) $(3)
	@$(RUN_CHECK) --expect-fail '$(6)' $(5) $(PORT_CELL_DIR)_bad/$(5).log 300 '^FIX CELLS PASS' \
	    python3 scripts/check_fix_cells.py --cells $(4) $(METAL_FINAL_DEF) $(PORT_CELL_DIR)_bad/$(5).def flow/port_edit.txt
endef

.PHONY: port-check-spares port-check-spares-bad port-check-tie-bits port-check-tie-bits-bad
port-check-spares:
	@$(RUN_CHECK) port-spares $(PORT_CELL_DIR)/spares.log 300 '^FIX CELLS PASS' \
	    python3 scripts/check_fix_cells.py --cells spares $(METAL_FINAL_DEF) $(PORT_CHECK_DEF) flow/port_edit.txt

port-check-spares-bad:
	$(call port_cells_bad,$(word 1,$(PORT_BAD_TERM)),$(word 2,$(PORT_BAD_TERM)),$(PORT_BAD_TIE),spares,spares-used-on-tie,^FAIL spare_g24_ao0/A2 is on spare_g24_low)
	$(call port_cells_bad,spare_g24_nand1,A,port_clear_n_east,spares,spares-unused-moved,^FAIL spare_g24_nand1/A moved)

port-check-tie-bits:
	@$(RUN_CHECK) port-tie-bits $(PORT_CELL_DIR)/ties.log 300 '^FIX CELLS PASS' \
	    python3 scripts/check_fix_cells.py --cells ties $(METAL_FINAL_DEF) $(PORT_CHECK_DEF) flow/port_edit.txt

port-check-tie-bits-bad:
	$(call port_cells_bad,_088093_,B3,_050806_,ties,ties-revision4-moved,^FAIL _088093_/B3 moved)

# ---------------------------------------------------------------- own checks
# Release 1.0's own checks pointed at the fix's layout, netlist, RTL, views
# and sign-off report: the scan shift and the reset from X run on the fix's
# routed netlist, whose chains are release 1.4's.
PORT_CHECK_VARS = CHECK_DIR=build/checks/port ROUTED=$(PORT_FINAL_DIR)/rroi SCAN_ORDER=$(SPARE_LAYOUT_DIR)/scan_chains.txt \
                  PLACED_DEF=$(SPARE_PLACED_DEF) FLOORPLAN_LOG=$(SPARE_START_LOG) \
                  XPROP_NETLIST=$(PORT_FINAL_NETLIST) XPROP_RTL="$(PORT_RTL_FILES)" XPROP_BAD_SRC=$(PORT_SRC)/rtl \
                  XPROP_BAD_LINE="bin_tvalid <= 1'b0;" \
                  VIEWS_DIR=$(PORT_VIEWS_DIR) VIEW_CHECK_DIR=build/checks/port/views \
                  SIGNOFF_REPORTS=build/signoff/rroi-port/report.json

PORT_OWN_CHECKS = port-check-pins port-equivalence port-rtl-equivalence port-check-spares port-check-tie-bits

.PHONY: port-own-checks port-own-checks-bad
port-own-checks:
	@$(MAKE) --no-print-directory own-checks $(PORT_CHECK_VARS)
	$(call summary,$(PORT_OWN_CHECKS),release 1.6 checks)

port-own-checks-bad:
	@$(MAKE) --no-print-directory own-checks-bad $(PORT_CHECK_VARS)
	$(call summary,$(addsuffix -bad,$(PORT_OWN_CHECKS)) port-bench-release15,release 1.6 bad-input demonstrations)

# ---------------------------------------------------------------- picture
# Release 1.5's layout with the fix's spares ringed and its added and
# removed wires drawn, for the README.
PORT_PICTURE = doc/images/rroi_port_fix.png

.PHONY: port-picture
port-picture: $(PORT_FINAL_DEF)
	@mkdir -p $(dir $(PORT_PICTURE))
	$(KLAYOUT) -zz -r scripts/metal_picture.py -rd start=$(METAL_FINAL_DEF) -rd final=$(PORT_FINAL_DEF) \
	    -rd edit=flow/port_edit.txt -rd lefs="$(SPARE_PICTURE_LEFS)" -rd scripts=$(CURDIR)/scripts -rd out=$(PORT_PICTURE) \
	    -rd own="port flop" -rd names='$(PORT_PICTURE_NAMES)'

PORT_PICTURE_NAMES = u_intake.roi_ready$$_DFF_P_=roi_ready,u_fetch.axi_rready$$_DFF_P_=axi_rready,$\
                     u_fetch.u_address.address_valid$$_DFFE_PP_=axi_arvalid,u_datapath.u_out.bin_tvalid$$_DFF_P_=bin_tvalid

# ---------------------------------------------------------------- bench on release 1.5
# Release 1.6's bench on release 1.5's RTL, whose port flops clear with
# their units: the core reset run must fail on the ports at the fourth edge.
PORT_OLD_SRC     = $(PORT_DIR)/src_release15
PORT_OLD_LOG     = $(CHECK_DIR)/port/bench_release15/signoff.log
PORT_OLD_FAILURE = fail run/test=reset_core: BENCH FAIL .*rising edge 4 after rst_n fell samples roi_ready, axi_arvalid, axi_rready, bin_tvalid high

.PHONY: port-bench-release15
port-bench-release15:
	rm -rf $(PORT_OLD_SRC)
	mkdir -p $(PORT_OLD_SRC)
	cp -r rtl tb design.json $(PORT_OLD_SRC)/
	for patch in $(METAL_PATCHES) eco/tb_port_reset.patch; do patch -p1 -s -d $(PORT_OLD_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(PORT_OLD_SRC)
	@$(RUN_CHECK) --expect-fail '$(PORT_OLD_FAILURE)' port-bench-release15 \
	    $(PORT_OLD_LOG) 1200 '^SIGNOFF PASS' \
	    signoff run signoff/rroi_port.toml -D src=$(PORT_OLD_SRC) --only design,bench -j 4 --out build/signoff/port-bench-release15

# ---------------------------------------------------------------- layout picture
# The README's picture of the release's routed block.
PORT_LAYOUT_PICTURE = doc/images/rroi_port_layout.png

.PHONY: port-layout-picture
port-layout-picture: $(PORT_FINAL_DEF)
	@mkdir -p $(dir $(PORT_LAYOUT_PICTURE))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PORT_FINAL_DEF) PICTURE=$(PORT_LAYOUT_PICTURE) \
	    $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(PORT_LAYOUT_DIR)/6_4_picture.log 2>&1 \
	    || { tail -20 $(PORT_LAYOUT_DIR)/6_4_picture.log; exit 1; }
