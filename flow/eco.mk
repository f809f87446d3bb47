# ============================================================================
# eco.mk : release 1.1, a functional ECO on the routed release 1.0 layout
# ============================================================================
# Included by the top Makefile after flow/flow.mk. Release 1.0's sources stay
# as they are; the patches in eco/ are applied to a copy of them, which is
# synthesized only to give the reference netlist of the change.

ECO_DIR           = build/eco
ECO_SRC           = $(ECO_DIR)/src
ECO_PATCHES       = eco/rtl.patch eco/tb.patch
ECO_TB_FILES      = $(sort $(wildcard tb/*.sv))
ECO_RTL_FILES     = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR     = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/rroi.v
ECO_EDIT_DIR      = $(ECO_DIR)/edit
ECO_LAYOUT_DIR    = $(ECO_DIR)/layout
ECO_FINAL_DIR     = $(ECO_DIR)/final
ECO_REPORT_DIR    = $(ECO_LAYOUT_DIR)/reports

.PHONY: eco-source eco-synth eco-edit eco-layout eco-reports eco-gds eco-equivalence

# ---------------------------------------------------------------- patched copy
# The copy holds the RTL, the bench and a design description whose paths
# point into it. It is made again whenever a source or a patch changes.
ECO_COPIED = $(ECO_SRC)/copied

$(ECO_COPIED): $(call stamps,$(RTL_FILES) $(ECO_TB_FILES) design.json $(ECO_PATCHES) scripts/eco_design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < eco/rtl.patch
	patch -p1 -s -d $(ECO_SRC) < eco/tb.patch
	python3 scripts/eco_design.py $(ECO_SRC)
	touch $@

$(ECO_RTL_FILES) $(ECO_SRC)/design.json: $(ECO_COPIED)

eco-source: $(ECO_COPIED)

eco-synth: $(ECO_SYNTH_NETLIST)
# ---------------------------------------------------------------- netlist edit
# The edit turns the routed release 1.0 netlist into one equal to the
# patched RTL's; the scan outputs, which only the layout drives, are left
# out of the comparison.
ECO_EDIT     = $(ECO_EDIT_DIR)/edit.txt
ECO_LIBERTY  = $(foreach vt,LVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(EQ_GROUPS)))) $(RAM_LIB)

$(ECO_EDIT): $(call stamps,scripts/eco_derive.py $(FINAL_NETLIST) $(ECO_SYNTH_NETLIST))
	@mkdir -p $(ECO_EDIT_DIR)
	python3 scripts/eco_derive.py --old $(FINAL_NETLIST) --new $(ECO_SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
	    --ignore 'scan_out*' --out $(ECO_EDIT_DIR) > $(ECO_EDIT_DIR)/derive.log 2>&1 \
	    || { tail -20 $(ECO_EDIT_DIR)/derive.log; exit 1; }
	@tail -1 $(ECO_EDIT_DIR)/derive.log

eco-edit: $(ECO_EDIT)

# ---------------------------------------------------------------- layout
# One session from the release 1.0 database to the final views of the ECO,
# saving a database after each step (flow/eco.tcl).
ECO_FINAL_DEF     = $(ECO_FINAL_DIR)/rroi.def
ECO_FINAL_NETLIST = $(ECO_FINAL_DIR)/rroi.v
ECO_FINAL_GDS     = $(ECO_FINAL_DIR)/rroi.gds
ECO_FINAL_SPEFS   = $(addprefix $(ECO_FINAL_DIR)/rroi,.spef _ss.spef _ff.spef)
ECO_REPORTS       = $(addprefix $(ECO_REPORT_DIR)/6_2_,$(addsuffix .rpt,func_slow func_typical func_fast shift_slow shift_fast))

$(ECO_FINAL_DIR)/rroi.odb: $(call stamps,flow/eco.tcl flow/eco_settings.tcl $(LAYOUT_COMMON) $(ECO_EDIT) $(FINAL_DIR)/rroi.odb)
	@mkdir -p $(ECO_LAYOUT_DIR) $(ECO_FINAL_DIR)
	ECO_START=$(FINAL_DIR) ECO_EDIT=$(ECO_EDIT) FINAL_DIR=$(ECO_FINAL_DIR) \
	    $(call layout_run,$(ECO_LAYOUT_DIR)) flow/eco.tcl > $(ECO_LAYOUT_DIR)/7_eco.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/7_eco.log; exit 1; }
$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEFS): $(ECO_FINAL_DIR)/rroi.odb

$(ECO_REPORT_DIR)/6_2_%.rpt: $(call stamps,flow/report_final.tcl $(LAYOUT_COMMON) $(ECO_FINAL_DIR)/rroi.odb)
	FINAL_DIR=$(ECO_FINAL_DIR) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(call layout_run,$(ECO_LAYOUT_DIR)) flow/report_final.tcl > $(ECO_LAYOUT_DIR)/6_2_$*.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/6_2_$*.log; exit 1; }

$(ECO_FINAL_GDS): $(call stamps,scripts/gds_merge.py $(ECO_FINAL_DEF))
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd routed=$(ECO_FINAL_DEF) -rd out=$@ \
	    -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    > $(ECO_LAYOUT_DIR)/6_3_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/6_3_gds.log; exit 1; }
	@tail -3 $(ECO_LAYOUT_DIR)/6_3_gds.log

eco-layout: $(ECO_FINAL_DIR)/rroi.odb
eco-reports: $(ECO_REPORTS)
eco-gds: $(ECO_FINAL_GDS)

# ---------------------------------------------------------------- hand-off views
# Written as release 1.0's are (flow.mk), from the ECO's final layout.
ECO_VIEWS_DIR = build/views/eco
ECO_VIEWS     = $(addprefix $(ECO_VIEWS_DIR)/,$(notdir $(VIEWS)))

$(ECO_VIEWS_DIR)/rroi_ss.lib $(ECO_VIEWS_DIR)/rroi.lef &: $(call stamps,flow/views.tcl $(LAYOUT_COMMON) $(VIEWS_SDC) $(ECO_FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(ECO_VIEWS_DIR)
	FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_CORNER=slow $(call layout_run,$(ECO_LAYOUT_DIR)) flow/views.tcl \
	    > $(ECO_VIEWS_DIR)/views_slow.log 2>&1 || { tail -20 $(ECO_VIEWS_DIR)/views_slow.log; exit 1; }
$(ECO_VIEWS_DIR)/rroi_ff.lib: $(call stamps,flow/views.tcl $(LAYOUT_COMMON) $(VIEWS_SDC) $(ECO_FINAL_DIR)/rroi_ff.spef)
	@mkdir -p $(ECO_VIEWS_DIR)
	FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_CORNER=fast $(call layout_run,$(ECO_LAYOUT_DIR)) flow/views.tcl \
	    > $(ECO_VIEWS_DIR)/views_fast.log 2>&1 || { tail -20 $(ECO_VIEWS_DIR)/views_fast.log; exit 1; }
$(ECO_VIEWS_DIR)/rroi_%.sdc: $(call stamps,flow/views_sdc.tcl $(LAYOUT_COMMON) $(ECO_FINAL_DIR)/rroi_ss.spef)
	@mkdir -p $(ECO_VIEWS_DIR)
	FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_MODE=$* $(call layout_run,$(ECO_LAYOUT_DIR)) flow/views_sdc.tcl \
	    > $(ECO_VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(ECO_VIEWS_DIR)/views_$*.log; exit 1; }
$(ECO_VIEWS_DIR)/rroi.gds: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $< $@
$(ECO_VIEWS_DIR)/rroi.v: $(ECO_FINAL_NETLIST)
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $< $@
$(ECO_VIEWS_DIR)/rroi_%.spef: $(ECO_FINAL_DIR)/rroi_%.spef
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $< $@

eco-views: $(ECO_VIEWS)

# ---------------------------------------------------------------- own checks
# Release 1.1 keeps release 1.0's pins: its abstract must list the same pins
# with the same shapes. The bad input moves one pin of a copy by one track.
.PHONY: check-eco-pins check-eco-pins-bad eco-own-checks eco-own-checks-bad
check-eco-pins:
	@$(RUN_CHECK) eco-pins $(CHECK_DIR)/eco_pins.log 60 '^PINS PASS' \
	    python3 scripts/compare_lef_pins.py $(VIEWS_DIR)/rroi.lef $(ECO_VIEWS_DIR)/rroi.lef

check-eco-pins-bad:
	@mkdir -p $(CHECK_DIR)/eco_pins_bad
	python3 scripts/compare_lef_pins.py --shift axi_rid[0] $(ECO_VIEWS_DIR)/rroi.lef $(CHECK_DIR)/eco_pins_bad/rroi.lef
	@$(RUN_CHECK) --expect-fail '^PINS FAIL: axi_rid\[0\]' eco-pins-moved $(CHECK_DIR)/eco_pins_bad/pins.log 60 '^PINS PASS' \
	    python3 scripts/compare_lef_pins.py $(VIEWS_DIR)/rroi.lef $(CHECK_DIR)/eco_pins_bad/rroi.lef

# The patched bench on the release 1.0 RTL, where a beat with no burst
# outstanding corrupts a ready slot. Each of the three new cases runs alone,
# and each must fail on a bin, not on the ID register's new revision.
ECO_OLD_SRC = $(ECO_DIR)/src_release10
ECO_OLD_LOG = $(CHECK_DIR)/eco_bench_release10/signoff.log
.PHONY: eco-bench-release10
eco-bench-release10:
	rm -rf $(ECO_OLD_SRC)
	mkdir -p $(ECO_OLD_SRC)
	cp -r rtl tb design.json $(ECO_OLD_SRC)/
	patch -p1 -s -d $(ECO_OLD_SRC) < eco/tb.patch
	python3 scripts/eco_design.py $(ECO_OLD_SRC) --runs +test=stray_beat +test=stray_burst +test=extra_beat
	@$(RUN_CHECK) --expect-fail 'fail run/test=stray_beat: BENCH FAIL .*expected data' eco-bench-release10 \
	    $(ECO_OLD_LOG) 1200 '^SIGNOFF PASS' \
	    signoff run signoff/rroi_eco.toml -D src=$(ECO_OLD_SRC) --only design,bench -j 4 --out build/signoff/eco-bench-release10
	@for case in stray_burst extra_beat; do \
	    grep -q "fail run/test=$$case: BENCH FAIL .*expected data" $(ECO_OLD_LOG) \
	        || { echo "FAIL eco-bench-release10: test=$$case did not fail on a bin ($(ECO_OLD_LOG))"; exit 1; }; \
	    echo "PASS eco-bench-release10: test=$$case failed on a bin as expected"; \
	done

# The own checks of release 1.0, pointed at the ECO's layout, netlists,
# RTL, views and sign-off report. The scan chains are release 1.0's, which
# the ECO leaves as they are.
ECO_CHECK_VARS = CHECK_DIR=build/checks/eco ROUTED=$(ECO_FINAL_DIR)/rroi SCAN_ORDER=$(LAYOUT_DIR)/scan_chains.txt \
                 XPROP_NETLIST=$(ECO_SYNTH_NETLIST) XPROP_RTL="$(ECO_RTL_FILES)" XPROP_BAD_SRC=$(ECO_SRC)/rtl VIEWS_DIR=$(ECO_VIEWS_DIR) \
                 VIEW_CHECK_DIR=build/checks/eco/views SIGNOFF_REPORTS=build/signoff/rroi-eco/report.json

eco-own-checks:
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)
	$(call summary,check-eco-pins eco-equivalence,release 1.1 checks)

eco-own-checks-bad:
	@$(MAKE) --no-print-directory own-checks-bad $(ECO_CHECK_VARS)
	$(call summary,check-eco-pins-bad eco-equivalence-bad eco-bench-release10,release 1.1 bad-input demonstrations)

# ---------------------------------------------------------------- pictures
# The new gates beside the fetch unit's beat slice and beside the ring's
# read multiplexer, drawn from the ECO's DEF for the README.
ECO_PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: eco-picture
eco-picture: $(ECO_FINAL_DEF)
	$(KLAYOUT) -zz -r scripts/eco_picture.py -rd def=$(ECO_FINAL_DEF) -rd lefs="$(ECO_PICTURE_LEFS)" \
	    -rd out=doc/images/rroi_eco_fetch.png -rd area="60 12 100 42"
	$(KLAYOUT) -zz -r scripts/eco_picture.py -rd def=$(ECO_FINAL_DEF) -rd lefs="$(ECO_PICTURE_LEFS)" \
	    -rd out=doc/images/rroi_eco_ring.png -rd area="0 64 16 76"
