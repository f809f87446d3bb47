# ============================================================================
# checks.mk : the project's own sign-off checks and their bad inputs
# ============================================================================
# Included by the top Makefile after flow/flow.mk. Each check reads what the
# flow has built and fails when a file is missing; none of them runs the flow.

CHECK_DIR     = build/checks
RUN_CHECK     = bash scripts/run_check.sh
ROUTED        = build/flow/final/rroi
LATEST_DEF    = $(firstword $(wildcard $(ROUTED).def) $(PLACED_DEF))
LATEST_NET    = $(firstword $(wildcard $(ROUTED).v) $(PLACED_NETLIST))

# ---------------------------------------------------------------- simulator
# Poppy in four states, cell timing off. The kit's models carry RVT names
# only, so a renamed copy is made for the LVT and SLVT cells.
POPPY         = poppy sim --seed 1 -nospecify --timescale 1ns/1ps
KIT_MODELS    = $(CHECK_DIR)/models/kit_cells.v
RAM_MODEL     = sim/fakeram_256x64.v

$(KIT_MODELS): scripts/kit_models.py
	python3 scripts/kit_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# ---------------------------------------------------------------- scan shift
# Every chain of the netlist shifts a pattern with both clocks running.
SCAN_NETLIST ?= $(LATEST_NET)
SCAN_ORDER   ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_DIR      = $(CHECK_DIR)/scan

# run, directory, netlist, [expected failure]
define scan_run
	@mkdir -p $(2)
	@python3 scripts/scan_lengths.py $(SCAN_ORDER) $(3) $(2)/lengths.hex
	@printf '%s\n' $(KIT_MODELS) $(RAM_MODEL) $(3) tests/scan/scan_shift_tb.v > $(2)/files.f
	@$(RUN_CHECK) $(if $(4),--expect-fail '$(4)') $(1) $(2)/sim.log 600 '^SCAN PASS' \
	    $(POPPY) -f $(2)/files.f --top scan_shift_tb +lengths=$(2)/lengths.hex
endef

check-scan: $(KIT_MODELS)
	$(call scan_run,scan,$(SCAN_DIR),$(SCAN_NETLIST))

# One chain cut (a scan input tied low), and two chains that trade a
# flip-flop, each in a copy of the netlist.
check-scan-bad: $(KIT_MODELS)
	@mkdir -p $(SCAN_DIR)_cut $(SCAN_DIR)_swap
	python3 scripts/break_scan.py $(SCAN_NETLIST) $(SCAN_ORDER) $(SCAN_DIR)_cut/rroi.v --cut 5
	$(call scan_run,scan-cut,$(SCAN_DIR)_cut,$(SCAN_DIR)_cut/rroi.v,^FAIL chain 5:)
	python3 scripts/break_scan.py $(SCAN_NETLIST) $(SCAN_ORDER) $(SCAN_DIR)_swap/rroi.v --swap 0 17
	$(call scan_run,scan-swap,$(SCAN_DIR)_swap,$(SCAN_DIR)_swap/rroi.v,^FAIL chain (0|17):)

# ---------------------------------------------------------------- reset from X
# Both resets at their minimum length from an all-X start, on the RTL and on
# the synthesized netlist. The RTL's if statements take an unknown condition
# as false, which can hide an unknown that the gates keep.
XPROP_NETLIST ?= $(SYNTH_NETLIST)
XPROP_RTL     ?= $(RTL_FILES)
XPROP_DIR      = $(CHECK_DIR)/xprop

# run, directory, design files, [expected failure]
define xprop_run
	@mkdir -p $(2)
	@printf '%s\n' $(KIT_MODELS) $(RAM_MODEL) $(3) tests/xprop/reset_xprop_tb.v > $(2)/files.f
	@$(RUN_CHECK) $(if $(4),--expect-fail '$(4)') $(1) $(2)/sim.log 300 '^XPROP PASS' \
	    $(POPPY) -f $(2)/files.f --top reset_xprop_tb
endef

check-xprop: $(KIT_MODELS)
	$(call xprop_run,xprop-rtl,$(XPROP_DIR)/rtl,$(XPROP_RTL))
	$(if $(XPROP_NETLIST),$(call xprop_run,xprop-netlist,$(XPROP_DIR)/netlist,$(XPROP_NETLIST)))

# The reset of bin_tvalid taken out of a copy of the RTL, whose line
# XPROP_BAD_LINE gives as that copy writes it. The copy's files are listed
# by the shell, since make would list them before the copy exists.
XPROP_BAD_SRC  ?= rtl
XPROP_BAD_LINE ?= bin_tvalid      <= 1'b0;

check-xprop-bad: $(KIT_MODELS)
	python3 scripts/drop_reset.py $(XPROP_BAD_SRC) $(XPROP_DIR)_bad/rtl rroi_out.v "$(XPROP_BAD_LINE)"
	$(call xprop_run,xprop-no-reset,$(XPROP_DIR)_bad,$(XPROP_DIR)_bad/rtl/*.v,^FAIL bin_tvalid)

# ---------------------------------------------------------------- threshold voltage
VT_DESIGN ?= $(LATEST_DEF)

check-vt:
	@$(RUN_CHECK) vt $(CHECK_DIR)/vt.log 120 '^VT PASS' python3 scripts/check_vt.py $(VT_DESIGN)

# Every LVT cell of a copy renamed to its SLVT twin.
check-vt-bad:
	@mkdir -p $(CHECK_DIR)/vt_bad
	sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' $(VT_DESIGN) > $(CHECK_DIR)/vt_bad/$(notdir $(VT_DESIGN))
	@$(RUN_CHECK) --expect-fail '^VT FAIL: SLVT share' vt-slvt $(CHECK_DIR)/vt_bad/vt.log 120 '^VT PASS' \
	    python3 scripts/check_vt.py $(CHECK_DIR)/vt_bad/$(notdir $(VT_DESIGN))

# ---------------------------------------------------------------- clock trees
# One OpenROAD session for each mode and corner, run side by side. The
# routed design's parasitics are read where the flow wrote them.
CLOCK_DEF     ?= $(LATEST_DEF)
CLOCK_SPEF    ?= $(if $(wildcard $(ROUTED).def),$(wildcard $(ROUTED).spef))
CLOCK_MODES    = func shift
CLOCK_CORNERS  = SS TT FF
CLOCK_DIR      = $(CHECK_DIR)/clocks
# Each mode's constraints are CLOCK_SDC_STEM followed by the mode's name.
CLOCK_SDC_STEM ?= constraints/rroi_
OPENROAD_CHECK = openroad -exit -no_init -threads 2

# run, directory, DEF, mode, corner, [expected failure], [parasitics]
define clock_run
	mkdir -p $(2) && PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_DEF=$(3) CLOCK_SDC=$(if $(filter limit,$(4)),$(2)/limit.sdc,$(CLOCK_SDC_STEM)$(4).sdc) CLOCK_SPEF=$(7) \
	    CLOCK_MODE=$(4) CLOCK_CORNER=$(5) CLOCK_REPORT=$(2)/$(4)_$(5).txt \
	    $(RUN_CHECK) $(if $(6),--expect-fail '$(6)') $(1) $(2)/$(4)_$(5).log 900 '^CLOCKS PASS' \
	    $(OPENROAD_CHECK) scripts/check_clocks.tcl
endef

check-clocks:
	@mkdir -p $(CLOCK_DIR); pids=""; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    ( $(call clock_run,clocks-$${mode}-$${corner},$(CLOCK_DIR),$(CLOCK_DEF),$${mode},$${corner},,$(CLOCK_SPEF)) \
	      > $(CLOCK_DIR)/$${mode}_$${corner}.out 2>&1 ) & pids="$$pids $$!"; \
	done; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(CLOCK_DIR)/*.out; \
	if [ $$failed -ne 0 ]; then echo "FAIL clocks: see $(CLOCK_DIR)/"; exit 1; fi; \
	echo "PASS clocks"

# The placed design, which has ideal clocks and no tree, and the latest
# design under a clock path slew limit of 20 ps added to a copy of the
# constraints.
check-clocks-bad:
	@$(call clock_run,clocks-untreed,$(CLOCK_DIR)_bad,$(PLACED_DEF),func,TT,^FAIL func TT clock trees built)
	@printf '%s\n' 'source $(CLOCK_SDC_STEM)func.sdc' 'set_max_transition 20 -clock_path [all_clocks]' \
	    > $(CLOCK_DIR)_bad/limit.sdc
	@$(call clock_run,clocks-limit,$(CLOCK_DIR)_bad,$(CLOCK_DEF),limit,FF,^FAIL limit FF clock pin slew within the clock path limit,$(CLOCK_SPEF))

# ---------------------------------------------------------------- other targets
TARGET_DEF      ?= $(LATEST_DEF)
FLOORPLAN_LOG   ?= $(LAYOUT_DIR)/2_1_floorplan.log
SIGNOFF_REPORTS ?= $(wildcard build/signoff/*/report.json)
BENCH_LOGS      ?=

check-targets:
	@$(RUN_CHECK) targets $(CHECK_DIR)/targets.log 60 '^TARGETS PASS' \
	    python3 scripts/check_targets.py --def $(TARGET_DEF) --floorplan-log $(FLOORPLAN_LOG) \
	    --reports $(SIGNOFF_REPORTS) --bench-logs $(BENCH_LOGS)

# A copy of the DEF whose notch is moved to the upper left quarter.
check-targets-bad:
	python3 scripts/mirror_outline.py $(TARGET_DEF) $(CHECK_DIR)/targets_bad/rroi.def
	@$(RUN_CHECK) --expect-fail '^FAIL L outline' targets-notch $(CHECK_DIR)/targets_bad/targets.log 60 '^TARGETS PASS' \
	    python3 scripts/check_targets.py --def $(CHECK_DIR)/targets_bad/rroi.def --floorplan-log $(FLOORPLAN_LOG) \
	    --reports $(SIGNOFF_REPORTS) --bench-logs $(BENCH_LOGS)

# ---------------------------------------------------------------- all checks
OWN_CHECKS = check-scan check-xprop check-vt check-clocks check-targets read-views

# target list, title
define summary
	@passed=0; failed=0; failures=""; \
	for check in $(1); do \
	    echo "==== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	echo "$(2) failed:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

own-checks:
	$(call summary,$(OWN_CHECKS),own checks)

own-checks-bad:
	$(call summary,$(addsuffix -bad,$(OWN_CHECKS)),bad-input demonstrations)
