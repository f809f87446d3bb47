# ============================================================================
# power_estimate.mk : workload power from a gate-level run
# ============================================================================

.PHONY: eco-power-estimate lp-power-estimate power-always

# ---------------------------------------------------------------- simulator
# Verilator's options through Poppy. The netlist starts from random values
# and the bench's resets clear them. The run is single-threaded.
POWER_SIM_BUILD = poppy verilate --binary --timing --trace-saif --trace-underscore \
                  --x-initial unique --x-assign unique -Wno-fatal -j 4
POWER_SIM_RUN   = +test=workload +verilator+rand+reset+2
POWER_SIM_LIMIT = 1800
POWER_OPENROAD  = openroad -exit -no_init -threads 2
POWER_SOURCES   = tests/power/rroi_activity.sv $(RAM_MODEL)
POWER_SCRIPTS   = scripts/estimate_power.tcl scripts/saif_scope.py $(SDC_FILES)

# ---------------------------------------------------------------- layout inputs
# A layout file is seen through a checksum beside the estimate, and not
# through the layout's own rules, so that an estimate never starts a layout
# stage. A missing file fails.
# directory, file
define power_input
$(1)/inputs/$(notdir $(2)).md5: power-always
	@test -f $(2) || { echo "FAIL power estimate: $(2) is missing"; exit 1; }
	@mkdir -p $(1)/inputs
	@md5sum $(2) | cmp -s - $$@ || md5sum $(2) > $$@
endef

power-always:

# ---------------------------------------------------------------- gate-level run
# The unchanged bench of the release's copy with the activity module beside
# it. The simulator's SAIF file holds a top instance for every top module
# and package, and only the bench's is kept.
# directory, netlist, netlist dependency, source copy
define power_activity
$(1)/sim/obj/simv: $(3) $(4)/copied $(POWER_SOURCES) $(KIT_MODELS)
	@mkdir -p $(1)/sim
	printf '%s\n' -v $(KIT_MODELS) -v $(RAM_MODEL) $(2) > $(1)/sim/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	    $(4)/design.json >> $(1)/sim/files.f
	echo tests/power/rroi_activity.sv >> $(1)/sim/files.f
	rm -rf $(1)/sim/obj
	$(POWER_SIM_BUILD) --Mdir $(1)/sim/obj -o simv -f $(1)/sim/files.f > $(1)/sim/build.log 2>&1 \
	    || { tail -20 $(1)/sim/build.log; echo "FAIL power activity: simulator build ($(1)/sim/build.log)"; exit 1; }

$(1)/activity.saif: $(1)/sim/obj/simv scripts/saif_scope.py
	rm -f $$@ $(1)/sim/run.saif
	@$(RUN_CHECK) power-activity $(1)/sim.log $(POWER_SIM_LIMIT) '^BENCH PASS' \
	    $(1)/sim/obj/simv $(POWER_SIM_RUN) +saif=$(1)/sim/run.saif
	@grep -h "^ACTIVITY" $(1)/sim.log
	python3 scripts/saif_scope.py $(1)/sim/run.saif rroi_tb $$@
	rm -f $(1)/sim/run.saif
endef

# ---------------------------------------------------------------- estimate
# name, directory, DEF, SPEF or nothing, 1 once a clock tree is built, report
define power_report
$(6): $(2)/inputs/$(notdir $(3)).md5 $(if $(4),$(2)/inputs/$(notdir $(4)).md5) $(2)/activity.saif $(POWER_SCRIPTS)
	@rm -f $$@
	@PLATFORM_DIR=$(PLATFORM_DIR) POWER_DEF=$(3) POWER_SPEF=$(4) POWER_CLOCK_TREE=$(5) \
	    POWER_SAIF=$(2)/activity.saif POWER_SIM_LOG=$(2)/sim.log POWER_REPORT=$$@ \
	    $(RUN_CHECK) $(1) $(basename $(6)).log 1800 '^POWER PASS' $(POWER_OPENROAD) scripts/estimate_power.tcl
	@cat $$@
endef

# ---------------------------------------------------------------- release 1.1
# The final routed layout, with its extracted parasitics and again with
# parasitics estimated from placement, to calibrate the estimate before
# routing against the sign-off.
ECO_POWER_DIR = $(ECO_DIR)/power_estimate

$(eval $(call power_input,$(ECO_POWER_DIR),$(ECO_FINAL_NETLIST)))
$(eval $(call power_input,$(ECO_POWER_DIR),$(ECO_FINAL_DEF)))
$(eval $(call power_input,$(ECO_POWER_DIR),$(ECO_FINAL_DIR)/rroi.spef))
$(eval $(call power_activity,$(ECO_POWER_DIR),$(ECO_FINAL_NETLIST),$(ECO_POWER_DIR)/inputs/rroi.v.md5,$(ECO_SRC)))
$(eval $(call power_report,power-eco-extracted,$(ECO_POWER_DIR),$(ECO_FINAL_DEF),$(ECO_FINAL_DIR)/rroi.spef,1,$(ECO_POWER_DIR)/extracted.rpt))
$(eval $(call power_report,power-eco-estimated,$(ECO_POWER_DIR),$(ECO_FINAL_DEF),,1,$(ECO_POWER_DIR)/estimated.rpt))

eco-power-estimate: $(ECO_POWER_DIR)/extracted.rpt $(ECO_POWER_DIR)/estimated.rpt

# ---------------------------------------------------------------- release 1.3
# The clock tree stage by default. LP_POWER_STAGE=3_4_detail_place gives
# the placed design, whose clocks are still ideal. The netlist is written
# from the stage's DEF, so that its names are the DEF's.
LP_POWER_STAGE ?= 4_1_cts
LP_POWER_TREE   = $(if $(filter 2_% 3_%,$(LP_POWER_STAGE)),0,1)
LP_POWER_DIR    = $(LP_DIR)/power_estimate/$(LP_POWER_STAGE)
LP_POWER_DEF    = $(LP_LAYOUT_DIR)/$(LP_POWER_STAGE).def

$(eval $(call power_input,$(LP_POWER_DIR),$(LP_POWER_DEF)))

$(LP_POWER_DIR)/rroi.v: $(LP_POWER_DIR)/inputs/$(LP_POWER_STAGE).def.md5 scripts/write_netlist.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_DEF=$(LP_POWER_DEF) NETLIST_OUT=$@ \
	    $(RUN_CHECK) power-netlist $(LP_POWER_DIR)/netlist.log 600 '^NETLIST PASS' \
	    $(POWER_OPENROAD) scripts/write_netlist.tcl

$(eval $(call power_activity,$(LP_POWER_DIR),$(LP_POWER_DIR)/rroi.v,$(LP_POWER_DIR)/rroi.v,$(LP_SRC)))
$(eval $(call power_report,power-lp-$(LP_POWER_STAGE),$(LP_POWER_DIR),$(LP_POWER_DEF),,$(LP_POWER_TREE),$(LP_POWER_DIR)/estimated.rpt))

lp-power-estimate: $(LP_POWER_DIR)/estimated.rpt

# ---------------------------------------------------------------- bad inputs
# Release 1.1's estimate from placement, once with each input spoiled in a
# copy: no activity file, activity under a scope that is not the design, a
# simulation log without the bench's verdict, and one whose banks show gated
# clocks that the timer charges at the full rate.
ECO_POWER_BAD = $(ECO_POWER_DIR)_bad

# run, SAIF, simulation log, expected failure
define power_bad_run
	@PLATFORM_DIR=$(PLATFORM_DIR) POWER_DEF=$(ECO_FINAL_DEF) POWER_SPEF= POWER_CLOCK_TREE=1 \
	    POWER_SAIF=$(2) POWER_SIM_LOG=$(3) POWER_REPORT=$(ECO_POWER_BAD)/$(1).rpt \
	    $(RUN_CHECK) --expect-fail '$(4)' $(1) $(ECO_POWER_BAD)/$(1).log 1800 '^POWER PASS' \
	    $(POWER_OPENROAD) scripts/estimate_power.tcl
endef

.PHONY: eco-power-estimate-bad
eco-power-estimate-bad: $(ECO_POWER_DIR)/activity.saif
	@mkdir -p $(ECO_POWER_BAD)
	sed 's/^  (INSTANCE dut$$/  (INSTANCE u_dut/' $(ECO_POWER_DIR)/activity.saif > $(ECO_POWER_BAD)/scope.saif
	grep -v '^BENCH PASS' $(ECO_POWER_DIR)/sim.log > $(ECO_POWER_BAD)/no_verdict.log
	sed -E 's/clock_rises [0-9]+$$/clock_rises 22966/' $(ECO_POWER_DIR)/sim.log > $(ECO_POWER_BAD)/gated.log
	$(call power_bad_run,power-no-activity,$(ECO_POWER_BAD)/missing.saif,$(ECO_POWER_DIR)/sim.log,^FAIL POWER_SAIF: no readable file)
	$(call power_bad_run,power-scope,$(ECO_POWER_BAD)/scope.saif,$(ECO_POWER_DIR)/sim.log,^FAIL activity: 0.00% of pins annotated)
	$(call power_bad_run,power-no-verdict,$(ECO_POWER_DIR)/activity.saif,$(ECO_POWER_BAD)/no_verdict.log,^FAIL simulation: no BENCH PASS)
	$(call power_bad_run,power-gated-rate,$(ECO_POWER_DIR)/activity.saif,$(ECO_POWER_BAD)/gated.log,^FAIL activity: u_datapath.g_bank.0..u_bank.u_ram clk at 0.9994)

# ---------------------------------------------------------------- release 1.4
# As release 1.3's, with the spare cells summed apart.
SPARE_POWER_STAGE ?= 4_1_cts
SPARE_POWER_TREE   = $(if $(filter 2_% 3_%,$(SPARE_POWER_STAGE)),0,1)
SPARE_POWER_DIR    = $(SPARE_DIR)/power_estimate/$(SPARE_POWER_STAGE)
SPARE_POWER_DEF    = $(SPARE_LAYOUT_DIR)/$(SPARE_POWER_STAGE).def

$(eval $(call power_input,$(SPARE_POWER_DIR),$(SPARE_POWER_DEF)))

$(SPARE_POWER_DIR)/rroi.v: $(SPARE_POWER_DIR)/inputs/$(SPARE_POWER_STAGE).def.md5 scripts/write_netlist.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_DEF=$(SPARE_POWER_DEF) NETLIST_OUT=$@ \
	    $(RUN_CHECK) power-netlist $(SPARE_POWER_DIR)/netlist.log 600 '^NETLIST PASS' \
	    $(POWER_OPENROAD) scripts/write_netlist.tcl

$(eval $(call power_activity,$(SPARE_POWER_DIR),$(SPARE_POWER_DIR)/rroi.v,$(SPARE_POWER_DIR)/rroi.v,$(SPARE_SRC)))
$(SPARE_POWER_DIR)/estimated.rpt: export POWER_APART = spare_*
$(eval $(call power_report,power-spare-$(SPARE_POWER_STAGE),$(SPARE_POWER_DIR),$(SPARE_POWER_DEF),,$(SPARE_POWER_TREE),$(SPARE_POWER_DIR)/estimated.rpt))

.PHONY: spare-power-estimate
spare-power-estimate: $(SPARE_POWER_DIR)/estimated.rpt
