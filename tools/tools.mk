# ============================================================================
# tools.mk : synthesis, layout and equivalence tool invocations
# ============================================================================
# Included by the top Makefile after flow/flow.mk, which names the files.

TOOL_THREADS ?= 8
KIT_LIB_DIR  ?= $(PLATFORM_DIR)/lib/NLDM
RAM_LIB      ?= $(KIT_LIB_DIR)/fakeram_256x64.lib

# ---------------------------------------------------------------- synthesis
# gatesyn with tools/synth.tcl. The same run writes the stages that guide the
# equivalence check. SLVT_PRICE is gatesyn's leak_price figure: the share by
# which an SLVT cell counts as larger than its LVT twin.
SYNTH_EFFORT ?= high
SLVT_PRICE   ?= 0.2

$(SYNTH_NETLIST): $(call stamps,$(RTL_FILES) tools/synth.tcl $(SDC_FILES))
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=rroi SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=constraints/rroi_func.sdc \
	SYNTH_OUT=$(SYNTH_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR) RAM_LIB=$(RAM_LIB) \
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# ---------------------------------------------------------------- layout
# laypnr runs each layout stage of flow/ as an OpenROAD script.
# layout_run takes the stage folder, so that release 1.1's stages run the
# same way in their own.
layout_run = LAYOUT_DIR=$(1) LAYOUT_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
             SYNTH_NETLIST=$(SYNTH_NETLIST) laypnr -exit
LAYOUT_RUN = $(call layout_run,$(LAYOUT_DIR))
# The same with the netlist that the floorplan reads: the grade's stages
# start from their own synthesis.
layout_run_netlist = LAYOUT_DIR=$(1) LAYOUT_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
                     SYNTH_NETLIST=$(2) laypnr -exit

# ---------------------------------------------------------------- equivalence
# eqcheck proves the placed netlist equal to the RTL in capture mode:
# scan_en held at 0, scan_out taken off both designs. It refuses inputs in
# its working folder and paths through links, so it runs in the real folder
# with the inputs one folder below.
EQ_DIR      = $(BUILD)/eqcheck
EQ_GROUPS   = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
              SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
EQ_LIBS     = $(foreach vt,LVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(EQ_GROUPS)))) $(RAM_LIB)
comma      := ,
empty      :=
space      := $(empty) $(empty)
EQ_LIB_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(realpath $(lib))'))

$(EQ_DIR)/in/ref.v: $(call stamps,$(RTL_FILES))
	@mkdir -p $(EQ_DIR)/in
	gatesyn ref --top rroi $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.findings -o $@ $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1

$(EQ_DIR)/in/rroi.v: $(call stamps,$(PLACED_NETLIST) tools/drop_output.tcl)
	@mkdir -p $(EQ_DIR)/in
	tclsh tools/drop_output.tcl scan_out $(PLACED_NETLIST) $@

$(EQ_DIR)/job.yaml: $(call stamps,tools/eqcheck.yaml $(SYNTH_NETLIST))
	@mkdir -p $(EQ_DIR)/in
	rm -rf $(EQ_DIR)/in/stages && cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" tools/eqcheck.yaml > $@

equivalence-run: $(EQ_DIR)/job.yaml $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/rroi.v
	cd $(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status

# ---------------------------------------------------------------- hand-off views
include tools/views.mk

# ---------------------------------------------------------------- release 1.1
# The patched copy is synthesized as release 1.0 is, to give the reference
# netlist of the change (flow/eco.mk).
$(ECO_SYNTH_NETLIST): $(call stamps,$(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILES))
	@mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_TOP=rroi SYNTH_RTL="$(ECO_RTL_FILES)" SYNTH_SDC=constraints/rroi_func.sdc \
	SYNTH_OUT=$(ECO_SYNTH_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR) RAM_LIB=$(RAM_LIB) \
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) \
	gatesyn tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

# eqcheck proves the ECO's routed netlist equal to the patched RTL in two
# steps: the reference netlist of the patched copy against its RTL, guided
# by that synthesis run's stages as release 1.0's job is, and the routed
# netlist against the reference netlist. The routed netlist's structure is
# release 1.0's, which the patched copy's stages do not describe, and a
# direct job found no relation between the registers within its budget.
ECO_EQ_DIR = $(ECO_DIR)/eqcheck

$(ECO_EQ_DIR)/in/ref.v: $(call stamps,$(ECO_RTL_FILES))
	@mkdir -p $(ECO_EQ_DIR)/in
	gatesyn ref --top rroi $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(ECO_EQ_DIR)/in/ref.findings -o $@ $(ECO_RTL_FILES) > $(ECO_EQ_DIR)/ref.log 2>&1

$(ECO_EQ_DIR)/in/synth.v: $(call stamps,$(ECO_SYNTH_NETLIST) tools/drop_output.tcl)
	@mkdir -p $(ECO_EQ_DIR)/in
	tclsh tools/drop_output.tcl scan_out $(ECO_SYNTH_NETLIST) $@

$(ECO_EQ_DIR)/in/rroi.v: $(call stamps,$(ECO_FINAL_NETLIST) tools/drop_output.tcl)
	@mkdir -p $(ECO_EQ_DIR)/in
	tclsh tools/drop_output.tcl scan_out $(ECO_FINAL_NETLIST) $@

$(ECO_EQ_DIR)/reference.yaml: $(call stamps,tools/eqcheck.yaml $(ECO_SYNTH_NETLIST))
	@mkdir -p $(ECO_EQ_DIR)/in
	rm -rf $(ECO_EQ_DIR)/in/stages && cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|; s|in/rroi.v|in/synth.v|; s|'report\.json'|'report_reference.json'|" tools/eqcheck.yaml > $@

$(ECO_EQ_DIR)/edit.yaml: $(call stamps,tools/eqcheck_eco.yaml)
	@mkdir -p $(ECO_EQ_DIR)/in
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" tools/eqcheck_eco.yaml > $@

eco-equivalence: $(ECO_EQ_DIR)/reference.yaml $(ECO_EQ_DIR)/edit.yaml $(ECO_EQ_DIR)/in/ref.v \
                 $(ECO_EQ_DIR)/in/synth.v $(ECO_EQ_DIR)/in/rroi.v
	@cd $(realpath $(ECO_EQ_DIR)) && status=0; \
	for job in reference edit; do \
	    eqcheck --config $$job.yaml > $$job.log 2>&1 || status=1; \
	    echo "$$job: $$(grep -h 'Verdict' $$job.log | cut -c1-160)"; \
	done; exit $$status

# Release 1.0's routed netlist in place of the ECO's must fail the second
# step: it lacks the change.
eco-equivalence-bad: $(ECO_EQ_DIR)/edit.yaml $(ECO_EQ_DIR)/in/ref.v $(ECO_EQ_DIR)/in/synth.v
	@mkdir -p $(ECO_EQ_DIR)_bad/in
	cp $(ECO_EQ_DIR)/in/synth.v $(ECO_EQ_DIR)/in/ref.v.boxes $(ECO_EQ_DIR)_bad/in/
	tclsh tools/drop_output.tcl scan_out $(FINAL_NETLIST) $(ECO_EQ_DIR)_bad/in/rroi.v
	cp $(ECO_EQ_DIR)/edit.yaml $(ECO_EQ_DIR)_bad/edit.yaml
	@cd "$$(realpath $(ECO_EQ_DIR)_bad)" && $(realpath scripts/run_check.sh) --expect-fail 'Verdict: NOT-EQUIVALENT' \
	    eco-equivalence-release-1.0 ../eqcheck_bad.log 1800 'Verdict: EQUIVALENT' eqcheck --config edit.yaml

# ---------------------------------------------------------------- speed grade 1067
# The grade's copy of release 1.1's RTL, synthesized with the same script at
# the grade's functional constraints (937.5 ps), with its own price for
# SLVT cells (flow/grade_1067.mk).
G_SLVT_PRICE ?= $(SLVT_PRICE)

$(G_SYNTH_NETLIST): $(call stamps,$(G_RTL_FILES) tools/synth.tcl $(G_SDC_FILES))
	@mkdir -p $(G_SYNTH_DIR)
	SYNTH_TOP=rroi SYNTH_RTL="$(G_RTL_FILES)" SYNTH_SDC=constraints/rroi_1067_func.sdc \
	SYNTH_OUT=$(G_SYNTH_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR) RAM_LIB=$(RAM_LIB) \
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(G_SLVT_PRICE) \
	gatesyn tools/synth.tcl > $(G_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(G_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(G_SYNTH_DIR)/synth.log

# eqcheck proves the grade's placed netlist equal to the grade's RTL in
# capture mode, as release 1.0's job does (tools/eqcheck.yaml), guided by
# the stages of the grade's synthesis.
G_EQ_DIR = $(G_DIR)/eqcheck

$(G_EQ_DIR)/in/ref.v: $(call stamps,$(G_RTL_FILES))
	@mkdir -p $(G_EQ_DIR)/in
	gatesyn ref --top rroi $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(G_EQ_DIR)/in/ref.findings -o $@ $(G_RTL_FILES) > $(G_EQ_DIR)/ref.log 2>&1

$(G_EQ_DIR)/in/rroi.v: $(call stamps,$(G_PLACED_NETLIST) tools/drop_output.tcl)
	@mkdir -p $(G_EQ_DIR)/in
	tclsh tools/drop_output.tcl scan_out $(G_PLACED_NETLIST) $@

$(G_EQ_DIR)/job.yaml: $(call stamps,tools/eqcheck.yaml $(G_SYNTH_NETLIST))
	@mkdir -p $(G_EQ_DIR)/in
	rm -rf $(G_EQ_DIR)/in/stages && cp -r $(G_SYNTH_DIR)/stages $(G_EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" tools/eqcheck.yaml > $@

.PHONY: g1067-equivalence
g1067-equivalence: $(G_EQ_DIR)/job.yaml $(G_EQ_DIR)/in/ref.v $(G_EQ_DIR)/in/rroi.v
	cd $(realpath $(G_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status

# ---------------------------------------------------------------- release 1.3
# The release's copy of the RTL, with the bank gates, synthesized with the
# same script and constraints as release 1.0 (flow/lp.mk).
$(LP_SYNTH_NETLIST): $(call stamps,$(LP_RTL_FILES) tools/synth.tcl $(SDC_FILES))
	@mkdir -p $(LP_SYNTH_DIR)
	SYNTH_TOP=rroi SYNTH_RTL="$(LP_RTL_FILES)" SYNTH_SDC=constraints/rroi_func.sdc \
	SYNTH_OUT=$(LP_SYNTH_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR) RAM_LIB=$(RAM_LIB) \
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) \
	gatesyn tools/synth.tcl > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LP_SYNTH_DIR)/synth.log

# eqcheck proves release 1.3's placed netlist equal to its RTL in capture
# mode, as release 1.0's job does (tools/eqcheck.yaml), guided by the stages
# of the release's synthesis.
LP_EQ_DIR = $(LP_DIR)/eqcheck

$(LP_EQ_DIR)/in/ref.v: $(call stamps,$(LP_RTL_FILES))
	@mkdir -p $(LP_EQ_DIR)/in
	gatesyn ref --top rroi $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(LP_EQ_DIR)/in/ref.findings -o $@ $(LP_RTL_FILES) > $(LP_EQ_DIR)/ref.log 2>&1

$(LP_EQ_DIR)/in/rroi.v: $(call stamps,$(LP_PLACED_NETLIST) tools/drop_output.tcl)
	@mkdir -p $(LP_EQ_DIR)/in
	tclsh tools/drop_output.tcl scan_out $(LP_PLACED_NETLIST) $@

$(LP_EQ_DIR)/job.yaml: $(call stamps,tools/eqcheck.yaml $(LP_SYNTH_NETLIST))
	@mkdir -p $(LP_EQ_DIR)/in
	rm -rf $(LP_EQ_DIR)/in/stages && cp -r $(LP_SYNTH_DIR)/stages $(LP_EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" tools/eqcheck.yaml > $@

.PHONY: lp-equivalence lp-rtl-equivalence lp-rtl-equivalence-bad
lp-equivalence: $(LP_EQ_DIR)/job.yaml $(LP_EQ_DIR)/in/ref.v $(LP_EQ_DIR)/in/rroi.v
	cd $(realpath $(LP_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status

# Release 1.3's RTL against release 1.1's with rroi_bank boxed in both
# (tools/eqcheck_lp_rtl.yaml). The box's SRAM clock pin cannot be compared
# once it is gated, so the wrapper is proved on its own (tools/bank_gate.mk).
# Release 1.1's wrapper has no scan_en pin, which the gate's test enable
# needs: its copy gains the pin on the box and nothing else
# (tests/cases/bank_box_pin.patch), so that the new pin is compared too.
# The candidate is gatesyn's netlist of release 1.3's RTL with the same box.
LP_RTL_EQ_DIR  = $(LP_DIR)/eqcheck_rtl
LP_BOX_LIBS    = $(addprefix --lib ,$(EQ_LIBS)) --blackbox rroi_bank
LP_BOX_PIN     = tests/cases/bank_box_pin.patch

# golden name, source folder with rtl/, job folder
define lp_box_golden
	rm -rf $(3)/$(1) && mkdir -p $(3)/$(1) $(3)/in
	cp -r $(2)/rtl $(3)/$(1)/
	patch -p1 -s -d $(3)/$(1) < $(LP_BOX_PIN)
	gatesyn ref --top rroi $(LP_BOX_LIBS) --findings $(3)/in/$(1).findings \
	    -o $(3)/in/$(1).v $(3)/$(1)/rtl/*.v > $(3)/$(1).log 2>&1
endef

$(LP_RTL_EQ_DIR)/in/release11.v: $(call stamps,$(LP_BOX_PIN)) $(ECO_COPIED)
	$(call lp_box_golden,release11,$(ECO_SRC),$(LP_RTL_EQ_DIR))

$(LP_RTL_EQ_DIR)/in/lp.v: $(call stamps,$(LP_RTL_FILES))
	@mkdir -p $(LP_RTL_EQ_DIR)/in
	gatesyn ref --top rroi $(LP_BOX_LIBS) --findings $(LP_RTL_EQ_DIR)/in/lp.findings \
	    -o $@ $(LP_RTL_FILES) > $(LP_RTL_EQ_DIR)/lp.log 2>&1

$(LP_RTL_EQ_DIR)/in/lp_gates.v: $(call stamps,$(LP_RTL_FILES))
	@mkdir -p $(LP_RTL_EQ_DIR)/in
	rm -rf $(LP_RTL_EQ_DIR)/in/stages
	gatesyn --top rroi $(LP_BOX_LIBS) --threads $(TOOL_THREADS) --same-polarity --stages $(LP_RTL_EQ_DIR)/in/stages \
	    -o $@ $(LP_RTL_FILES) > $(LP_RTL_EQ_DIR)/lp_gates.log 2>&1 || { tail -20 $(LP_RTL_EQ_DIR)/lp_gates.log; exit 1; }

$(LP_RTL_EQ_DIR)/job_%.yaml: $(call stamps,tools/eqcheck_lp_rtl.yaml)
	@mkdir -p $(LP_RTL_EQ_DIR)
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|; s|@GOLDEN@|$*|g" tools/eqcheck_lp_rtl.yaml > $@

lp-rtl-equivalence: $(addprefix $(LP_RTL_EQ_DIR)/,in/release11.v in/lp.v in/lp_gates.v job_release11.yaml job_lp.yaml)
	@cd $(realpath $(LP_RTL_EQ_DIR)) && status=0; \
	for job in lp release11; do \
	    eqcheck --config job_$$job.yaml > $$job.eqcheck.log 2>&1 || status=1; \
	    echo "$$job: $$(grep -h 'Verdict' $$job.eqcheck.log | cut -c1-160)"; \
	done; exit $$status

# Release 1.0's RTL in place of release 1.1's must fail: it lacks the
# release 1.1 change.
lp-rtl-equivalence-bad: $(addprefix $(LP_RTL_EQ_DIR)/,in/lp.v in/lp_gates.v job_release11.yaml)
	$(call lp_box_golden,release10,.,$(LP_RTL_EQ_DIR)_bad)
	cp -r $(LP_RTL_EQ_DIR)/in/lp.v.boxes $(LP_RTL_EQ_DIR)/in/lp_gates.v $(LP_RTL_EQ_DIR)/in/stages $(LP_RTL_EQ_DIR)_bad/in/
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|; s|@GOLDEN@|release10|g" tools/eqcheck_lp_rtl.yaml > $(LP_RTL_EQ_DIR)_bad/job.yaml
	@cd "$$(realpath $(LP_RTL_EQ_DIR)_bad)" && $(realpath scripts/run_check.sh) --expect-fail 'Verdict: NOT-EQUIVALENT' \
	    lp-rtl-equivalence-release-1.0 ../eqcheck_rtl_bad.log 1800 'Verdict: EQUIVALENT' eqcheck --config job.yaml

# ---------------------------------------------------------------- release 1.4
# The release's copy of the RTL, with the tie bits, synthesized with the
# same script and constraints as release 1.3 (flow/spare.mk).
$(SPARE_SYNTH_NETLIST): $(call stamps,$(SPARE_RTL_FILES) tools/synth.tcl $(SDC_FILES))
	@mkdir -p $(SPARE_SYNTH_DIR)
	SYNTH_TOP=rroi SYNTH_RTL="$(SPARE_RTL_FILES)" SYNTH_SDC=constraints/rroi_func.sdc \
	SYNTH_OUT=$(SPARE_SYNTH_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR) RAM_LIB=$(RAM_LIB) \
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) \
	gatesyn tools/synth.tcl > $(SPARE_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SPARE_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SPARE_SYNTH_DIR)/synth.log

# eqcheck proves release 1.4's placed netlist equal to its RTL in capture
# mode (tools/eqcheck_spare.yaml), the spare flip-flops kept in the netlist
# under proof. The flip-flops are listed beside the report, with the store
# counts of both designs.
SPARE_EQ_DIR = $(SPARE_DIR)/eqcheck

$(SPARE_EQ_DIR)/in/ref.v: $(call stamps,$(SPARE_RTL_FILES))
	@mkdir -p $(SPARE_EQ_DIR)/in
	gatesyn ref --top rroi $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(SPARE_EQ_DIR)/in/ref.findings -o $@ $(SPARE_RTL_FILES) > $(SPARE_EQ_DIR)/ref.log 2>&1

$(SPARE_EQ_DIR)/in/rroi.v: $(call stamps,$(SPARE_PLACED_NETLIST) tools/drop_output.tcl)
	@mkdir -p $(SPARE_EQ_DIR)/in
	tclsh tools/drop_output.tcl scan_out $(SPARE_PLACED_NETLIST) $@

$(SPARE_EQ_DIR)/job.yaml: $(call stamps,tools/eqcheck_spare.yaml $(SPARE_SYNTH_NETLIST))
	@mkdir -p $(SPARE_EQ_DIR)/in
	rm -rf $(SPARE_EQ_DIR)/in/stages && cp -r $(SPARE_SYNTH_DIR)/stages $(SPARE_EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" tools/eqcheck_spare.yaml > $@

.PHONY: spare-equivalence spare-rtl-equivalence spare-rtl-equivalence-bad
spare-equivalence: $(SPARE_EQ_DIR)/job.yaml $(SPARE_EQ_DIR)/in/ref.v $(SPARE_EQ_DIR)/in/rroi.v
	cd $(realpath $(SPARE_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -h "Verdict" eqcheck.log | tail -1; \
	    grep -o 'spare_g[0-9]*_dff[01]' in/rroi.v | sort -u > spare_registers.txt; \
	    python3 -c 'import json; print("stores, golden and candidate:", json.load(open("report.json"))["counted"]["stores"])'; \
	    echo "spare flip-flops in the candidate: $$(wc -l < spare_registers.txt) (spare_registers.txt)"; \
	    test -s spare_registers.txt || { echo "FAIL spare-equivalence: no spare flip-flop in the candidate"; exit 1; }; \
	    exit $$status

# Release 1.4's RTL against release 1.3's through release 1.4's
# synthesized netlist, which the checker takes as the candidate
# (tools/eqcheck_spare_rtl.yaml): 1.4 RTL = netlist = 1.3 RTL.
SPARE_RTL_EQ_DIR = $(SPARE_DIR)/eqcheck_rtl

# golden name, RTL files, job folder
define spare_golden
	@mkdir -p $(3)/in
	gatesyn ref --top rroi $(addprefix --lib ,$(EQ_LIBS)) --findings $(3)/in/$(1).findings \
	    -o $(3)/in/$(1).v $(2) > $(3)/$(1).log 2>&1 || { tail -20 $(3)/$(1).log; exit 1; }
endef

$(SPARE_RTL_EQ_DIR)/in/spare.v: $(call stamps,$(SPARE_RTL_FILES))
	$(call spare_golden,spare,$(SPARE_RTL_FILES),$(SPARE_RTL_EQ_DIR))

$(SPARE_RTL_EQ_DIR)/in/lp.v: $(call stamps,$(LP_RTL_FILES))
	$(call spare_golden,lp,$(LP_RTL_FILES),$(SPARE_RTL_EQ_DIR))

$(SPARE_RTL_EQ_DIR)/in/spare_gates.v: $(call stamps,$(SPARE_SYNTH_NETLIST))
	@mkdir -p $(SPARE_RTL_EQ_DIR)/in
	rm -rf $(SPARE_RTL_EQ_DIR)/in/stages && cp -r $(SPARE_SYNTH_DIR)/stages $(SPARE_RTL_EQ_DIR)/in/stages
	cp $(SPARE_SYNTH_NETLIST) $@

$(SPARE_RTL_EQ_DIR)/job_%.yaml: $(call stamps,tools/eqcheck_spare_rtl.yaml)
	@mkdir -p $(SPARE_RTL_EQ_DIR)
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|; s|@GOLDEN@|$*|g" tools/eqcheck_spare_rtl.yaml > $@

spare-rtl-equivalence: $(addprefix $(SPARE_RTL_EQ_DIR)/,in/spare.v in/lp.v in/spare_gates.v job_spare.yaml job_lp.yaml)
	@cd $(realpath $(SPARE_RTL_EQ_DIR)) && status=0; \
	for job in spare lp; do \
	    eqcheck --config job_$$job.yaml > $$job.eqcheck.log 2>&1 || status=1; \
	    echo "$$job: $$(grep -h 'Verdict' $$job.eqcheck.log | cut -c1-160)"; \
	done; exit $$status

# Release 1.3's RTL with the revision byte at 0x03 in place of release
# 1.3's must fail: the tie cells hold 0x02.
SPARE_RTL_EQ_BAD = $(SPARE_RTL_EQ_DIR)_bad

spare-rtl-equivalence-bad: $(addprefix $(SPARE_RTL_EQ_DIR)/,in/spare_gates.v)
	rm -rf $(SPARE_RTL_EQ_BAD) && mkdir -p $(SPARE_RTL_EQ_BAD)/in $(SPARE_RTL_EQ_BAD)/revision
	cp $(LP_RTL_FILES) $(SPARE_RTL_EQ_BAD)/revision/
	sed -i "s/32'h524F_4902/32'h524F_4903/" $(SPARE_RTL_EQ_BAD)/revision/rroi_ring_station.v
	@grep -q "32'h524F_4903" $(SPARE_RTL_EQ_BAD)/revision/rroi_ring_station.v || \
	    { echo "FAIL spare-rtl-equivalence-revision: ID value not found in the ring station"; exit 1; }
	$(call spare_golden,revision,$(SPARE_RTL_EQ_BAD)/revision/*.v,$(SPARE_RTL_EQ_BAD))
	cp -r $(SPARE_RTL_EQ_DIR)/in/spare_gates.v $(SPARE_RTL_EQ_DIR)/in/stages $(SPARE_RTL_EQ_BAD)/in/
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|; s|@GOLDEN@|revision|g" tools/eqcheck_spare_rtl.yaml > $(SPARE_RTL_EQ_BAD)/job.yaml
	@cd "$$(realpath $(SPARE_RTL_EQ_BAD))" && $(realpath scripts/run_check.sh) --expect-fail 'Verdict: NOT-EQUIVALENT' \
	    spare-rtl-equivalence-revision-0x03 ../eqcheck_rtl_bad.log 1800 'Verdict: EQUIVALENT' eqcheck --config job.yaml

# ---------------------------------------------------------------- release 1.5
# The release's copy of the RTL, with the dropped-beat flag, synthesized
# with the same script and constraints as release 1.4, to give the
# reference netlist of the change (flow/metal.mk).
$(METAL_SYNTH_NETLIST): $(call stamps,$(METAL_RTL_FILES) tools/synth.tcl $(SDC_FILES))
	@mkdir -p $(METAL_SYNTH_DIR)
	SYNTH_TOP=rroi SYNTH_RTL="$(METAL_RTL_FILES)" SYNTH_SDC=constraints/rroi_func.sdc \
	SYNTH_OUT=$(METAL_SYNTH_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR) RAM_LIB=$(RAM_LIB) \
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) \
	gatesyn tools/synth.tcl > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(METAL_SYNTH_DIR)/synth.log

# eqcheck proves the fix's routed netlist equal to release 1.5's RTL in two
# steps, as release 1.1's: the RTL against its synthesized netlist, guided
# by that synthesis run's stages (tools/eqcheck.yaml), and that netlist
# against the fix's, with the used spare flip-flops named as the RTL
# registers they hold (tools/eqcheck_metal.yaml). A single job of the fix's
# netlist against the RTL, guided by release 1.4's stages, ended
# INCONCLUSIVE after about ten minutes.
METAL_EQ_DIR = $(METAL_DIR)/eqcheck

$(METAL_EQ_DIR)/in/ref.v: $(call stamps,$(METAL_RTL_FILES))
	@mkdir -p $(METAL_EQ_DIR)/in
	gatesyn ref --top rroi $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(METAL_EQ_DIR)/in/ref.findings -o $@ $(METAL_RTL_FILES) > $(METAL_EQ_DIR)/ref.log 2>&1

$(METAL_EQ_DIR)/in/synth.v: $(call stamps,$(METAL_SYNTH_NETLIST) tools/drop_output.tcl)
	@mkdir -p $(METAL_EQ_DIR)/in
	tclsh tools/drop_output.tcl scan_out $(METAL_SYNTH_NETLIST) $@

$(METAL_EQ_DIR)/in/rroi.v: $(call stamps,$(METAL_FINAL_NETLIST) $(METAL_SYNTH_NETLIST) flow/metal_edit.txt scripts/name_registers.py tools/drop_output.tcl)
	@mkdir -p $(METAL_EQ_DIR)/in
	python3 scripts/name_registers.py $(METAL_FINAL_NETLIST) $(METAL_SYNTH_NETLIST) flow/metal_edit.txt $(METAL_EQ_DIR)/named.v
	tclsh tools/drop_output.tcl scan_out $(METAL_EQ_DIR)/named.v $@

$(METAL_EQ_DIR)/reference.yaml: $(call stamps,tools/eqcheck.yaml $(METAL_SYNTH_NETLIST))
	@mkdir -p $(METAL_EQ_DIR)/in
	rm -rf $(METAL_EQ_DIR)/in/stages && cp -r $(METAL_SYNTH_DIR)/stages $(METAL_EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|; s|in/rroi.v|in/synth.v|; s|'report\.json'|'report_reference.json'|" tools/eqcheck.yaml > $@

$(METAL_EQ_DIR)/fix.yaml: $(call stamps,tools/eqcheck_metal.yaml)
	@mkdir -p $(METAL_EQ_DIR)
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" tools/eqcheck_metal.yaml > $@

METAL_EQ_INPUTS = $(addprefix $(METAL_EQ_DIR)/,reference.yaml fix.yaml in/ref.v in/synth.v in/rroi.v)

.PHONY: metal-equivalence metal-equivalence-bad metal-rtl-equivalence metal-rtl-equivalence-bad
metal-equivalence: $(METAL_EQ_INPUTS)
	@cd $(realpath $(METAL_EQ_DIR)) && status=0; \
	for job in reference fix; do \
	    eqcheck --config $$job.yaml > $$job.log 2>&1 || status=1; \
	    echo "$$job: $$(grep -h 'Verdict' $$job.log | cut -c1-160)"; \
	done; exit $$status

# The fix step on a copy of the fix's netlist with STATUS bit 3's term left
# on its TIELO must fail. eqcheck finds a difference on this copy and
# answers NOT-EQUIVALENT in some runs and INCONCLUSIVE (exit 2, no relation
# between the registers) in others, with the same inputs; either fails.
METAL_EQ_BAD = $(METAL_EQ_DIR)_bad

metal-equivalence-bad: $(METAL_EQ_INPUTS)
	rm -rf $(METAL_EQ_BAD) && mkdir -p $(METAL_EQ_BAD)/in
	cp $(METAL_EQ_DIR)/in/synth.v $(METAL_EQ_DIR)/in/ref.v.boxes $(METAL_EQ_BAD)/in/
	python3 scripts/move_pin.py $(METAL_EQ_DIR)/in/rroi.v $(METAL_EQ_BAD)/in/rroi.v $(METAL_STATUS3_TERM) $(METAL_STATUS3_TIE)
	cp $(METAL_EQ_DIR)/fix.yaml $(METAL_EQ_BAD)/fix.yaml
	@cd "$$(realpath $(METAL_EQ_BAD))" && $(realpath scripts/run_check.sh) \
	    --expect-fail 'Found difference.*|Verdict: NOT-EQUIVALENT' \
	    metal-equivalence-bit3-on-tie ../eqcheck_bad.log 1800 'Verdict: EQUIVALENT' eqcheck --config fix.yaml

# Release 1.5's RTL with the bit 3 term tied to 0 and the revision at 0x02
# against release 1.4's synthesized netlist, and release 1.4's RTL against
# the same netlist (tools/eqcheck_spare_rtl.yaml): 1.5 tied = 1.4.
METAL_RTL_EQ_DIR = $(METAL_DIR)/eqcheck_rtl

$(METAL_RTL_EQ_DIR)/tied/copied: $(METAL_COPIED) scripts/tie_release15.py
	rm -rf $(METAL_RTL_EQ_DIR)/tied && mkdir -p $(METAL_RTL_EQ_DIR)/tied
	cp $(METAL_RTL_FILES) $(METAL_RTL_EQ_DIR)/tied/
	python3 scripts/tie_release15.py $(METAL_RTL_EQ_DIR)/tied/rroi_ring_station.v
	touch $@

$(METAL_RTL_EQ_DIR)/in/tied.v: $(METAL_RTL_EQ_DIR)/tied/copied
	$(call spare_golden,tied,$(addprefix $(METAL_RTL_EQ_DIR)/tied/,$(notdir $(METAL_RTL_FILES))),$(METAL_RTL_EQ_DIR))

$(METAL_RTL_EQ_DIR)/in/spare.v: $(call stamps,$(SPARE_RTL_FILES))
	$(call spare_golden,spare,$(SPARE_RTL_FILES),$(METAL_RTL_EQ_DIR))

$(METAL_RTL_EQ_DIR)/in/spare_gates.v: $(call stamps,$(SPARE_SYNTH_NETLIST))
	@mkdir -p $(METAL_RTL_EQ_DIR)/in
	rm -rf $(METAL_RTL_EQ_DIR)/in/stages && cp -r $(SPARE_SYNTH_DIR)/stages $(METAL_RTL_EQ_DIR)/in/stages
	cp $(SPARE_SYNTH_NETLIST) $@

$(METAL_RTL_EQ_DIR)/job_%.yaml: $(call stamps,tools/eqcheck_spare_rtl.yaml)
	@mkdir -p $(METAL_RTL_EQ_DIR)
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|; s|@GOLDEN@|$*|g" tools/eqcheck_spare_rtl.yaml > $@

# CI runs the tied job alone (METAL_RTL_JOBS=tied), since its step before
# proves release 1.4's RTL against the same netlist.
METAL_RTL_JOBS ?= tied spare

metal-rtl-equivalence: $(addprefix $(METAL_RTL_EQ_DIR)/,in/spare_gates.v $(foreach job,$(METAL_RTL_JOBS),in/$(job).v job_$(job).yaml))
	@cd $(realpath $(METAL_RTL_EQ_DIR)) && status=0; \
	for job in $(METAL_RTL_JOBS); do \
	    eqcheck --config job_$$job.yaml > $$job.eqcheck.log 2>&1 || status=1; \
	    echo "$$job: $$(grep -h 'Verdict' $$job.eqcheck.log | cut -c1-160)"; \
	done; exit $$status

# Release 1.5's RTL without the ties must fail: it reads bit 3 and 0x03.
METAL_RTL_EQ_BAD = $(METAL_RTL_EQ_DIR)_bad

metal-rtl-equivalence-bad: $(addprefix $(METAL_RTL_EQ_DIR)/,in/spare_gates.v)
	rm -rf $(METAL_RTL_EQ_BAD) && mkdir -p $(METAL_RTL_EQ_BAD)/in
	$(call spare_golden,untied,$(METAL_RTL_FILES),$(METAL_RTL_EQ_BAD))
	cp -r $(METAL_RTL_EQ_DIR)/in/spare_gates.v $(METAL_RTL_EQ_DIR)/in/stages $(METAL_RTL_EQ_BAD)/in/
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|; s|@GOLDEN@|untied|g" tools/eqcheck_spare_rtl.yaml > $(METAL_RTL_EQ_BAD)/job.yaml
	@cd "$$(realpath $(METAL_RTL_EQ_BAD))" && $(realpath scripts/run_check.sh) --expect-fail 'Verdict: NOT-EQUIVALENT' \
	    metal-rtl-equivalence-untied ../eqcheck_rtl_bad.log 1800 'Verdict: EQUIVALENT' eqcheck --config job.yaml

# ---------------------------------------------------------------- release 1.6
# The release's copy of the RTL, with the port flops cleared from the reset
# synchronizer, synthesized with the same script and constraints as
# release 1.5, to give the reference netlist of the change (flow/port.mk).
$(PORT_SYNTH_NETLIST): $(call stamps,$(PORT_RTL_FILES) tools/synth.tcl $(SDC_FILES))
	@mkdir -p $(PORT_SYNTH_DIR)
	SYNTH_TOP=rroi SYNTH_RTL="$(PORT_RTL_FILES)" SYNTH_SDC=constraints/rroi_func.sdc \
	SYNTH_OUT=$(PORT_SYNTH_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR) RAM_LIB=$(RAM_LIB) \
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) \
	gatesyn tools/synth.tcl > $(PORT_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(PORT_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(PORT_SYNTH_DIR)/synth.log

# eqcheck proves the fix's routed netlist equal to release 1.6's RTL in the
# two steps of release 1.5: the RTL against its synthesized netlist, and
# that netlist against the fix's, with release 1.5's spare flip-flops named
# as the RTL registers they hold (tools/eqcheck_metal.yaml).
PORT_EQ_DIR = $(PORT_DIR)/eqcheck

$(PORT_EQ_DIR)/in/ref.v: $(call stamps,$(PORT_RTL_FILES))
	@mkdir -p $(PORT_EQ_DIR)/in
	gatesyn ref --top rroi $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(PORT_EQ_DIR)/in/ref.findings -o $@ $(PORT_RTL_FILES) > $(PORT_EQ_DIR)/ref.log 2>&1

$(PORT_EQ_DIR)/in/synth.v: $(call stamps,$(PORT_SYNTH_NETLIST) tools/drop_output.tcl)
	@mkdir -p $(PORT_EQ_DIR)/in
	tclsh tools/drop_output.tcl scan_out $(PORT_SYNTH_NETLIST) $@

$(PORT_EQ_DIR)/in/rroi.v: $(call stamps,$(PORT_FINAL_NETLIST) $(PORT_SYNTH_NETLIST) flow/port_edit.txt scripts/name_registers.py tools/drop_output.tcl)
	@mkdir -p $(PORT_EQ_DIR)/in
	python3 scripts/name_registers.py $(PORT_FINAL_NETLIST) $(PORT_SYNTH_NETLIST) flow/port_edit.txt $(PORT_EQ_DIR)/named.v
	tclsh tools/drop_output.tcl scan_out $(PORT_EQ_DIR)/named.v $@

$(PORT_EQ_DIR)/reference.yaml: $(call stamps,tools/eqcheck.yaml $(PORT_SYNTH_NETLIST))
	@mkdir -p $(PORT_EQ_DIR)/in
	rm -rf $(PORT_EQ_DIR)/in/stages && cp -r $(PORT_SYNTH_DIR)/stages $(PORT_EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|; s|in/rroi.v|in/synth.v|; s|'report\.json'|'report_reference.json'|" tools/eqcheck.yaml > $@

$(PORT_EQ_DIR)/fix.yaml: $(call stamps,tools/eqcheck_metal.yaml)
	@mkdir -p $(PORT_EQ_DIR)
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" tools/eqcheck_metal.yaml > $@

PORT_EQ_INPUTS = $(addprefix $(PORT_EQ_DIR)/,reference.yaml fix.yaml in/ref.v in/synth.v in/rroi.v)

.PHONY: port-equivalence port-equivalence-bad port-rtl-equivalence port-rtl-equivalence-bad
port-equivalence: $(PORT_EQ_INPUTS)
	@cd $(realpath $(PORT_EQ_DIR)) && status=0; \
	for job in reference fix; do \
	    eqcheck --config $$job.yaml > $$job.log 2>&1 || status=1; \
	    echo "$$job: $$(grep -h 'Verdict' $$job.log | cut -c1-160)"; \
	done; exit $$status

# The fix step on a copy of the fix's netlist with bin_tvalid's flop back on
# its old next value, as in release 1.5, must end NOT-EQUIVALENT
# (PORT_BAD_FLOP, flow/port.mk).
PORT_EQ_BAD = $(PORT_EQ_DIR)_bad

port-equivalence-bad: $(PORT_EQ_INPUTS)
	rm -rf $(PORT_EQ_BAD) && mkdir -p $(PORT_EQ_BAD)/in
	cp $(PORT_EQ_DIR)/in/synth.v $(PORT_EQ_DIR)/in/ref.v.boxes $(PORT_EQ_BAD)/in/
	python3 scripts/move_pin.py $(PORT_EQ_DIR)/in/rroi.v $(PORT_EQ_BAD)/in/rroi.v '$(PORT_BAD_FLOP)' D $(PORT_BAD_NEXT)
	cp $(PORT_EQ_DIR)/fix.yaml $(PORT_EQ_BAD)/fix.yaml
	@cd "$$(realpath $(PORT_EQ_BAD))" && $(realpath scripts/run_check.sh) --expect-fail 'Verdict: NOT-EQUIVALENT' \
	    port-equivalence-old-next ../eqcheck_bad.log 1800 'Verdict: EQUIVALENT' eqcheck --config fix.yaml

# Release 1.6's RTL with port_rst tied to 0 and the revision at 0x03
# against release 1.5's synthesized netlist, and release 1.5's RTL against
# the same netlist (tools/eqcheck_metal_rtl.yaml): 1.6 tied = 1.5.
PORT_RTL_EQ_DIR = $(PORT_DIR)/eqcheck_rtl

$(PORT_RTL_EQ_DIR)/tied/copied: $(PORT_COPIED) scripts/tie_release16.py
	rm -rf $(PORT_RTL_EQ_DIR)/tied && mkdir -p $(PORT_RTL_EQ_DIR)/tied
	cp $(PORT_RTL_FILES) $(PORT_RTL_EQ_DIR)/tied/
	python3 scripts/tie_release16.py $(PORT_RTL_EQ_DIR)/tied
	touch $@

$(PORT_RTL_EQ_DIR)/in/tied.v: $(PORT_RTL_EQ_DIR)/tied/copied
	$(call spare_golden,tied,$(addprefix $(PORT_RTL_EQ_DIR)/tied/,$(notdir $(PORT_RTL_FILES))),$(PORT_RTL_EQ_DIR))

$(PORT_RTL_EQ_DIR)/in/metal.v: $(call stamps,$(METAL_RTL_FILES))
	$(call spare_golden,metal,$(METAL_RTL_FILES),$(PORT_RTL_EQ_DIR))

$(PORT_RTL_EQ_DIR)/in/metal_gates.v: $(call stamps,$(METAL_SYNTH_NETLIST))
	@mkdir -p $(PORT_RTL_EQ_DIR)/in
	rm -rf $(PORT_RTL_EQ_DIR)/in/stages && cp -r $(METAL_SYNTH_DIR)/stages $(PORT_RTL_EQ_DIR)/in/stages
	cp $(METAL_SYNTH_NETLIST) $@

$(PORT_RTL_EQ_DIR)/job_%.yaml: $(call stamps,tools/eqcheck_metal_rtl.yaml)
	@mkdir -p $(PORT_RTL_EQ_DIR)
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|; s|@GOLDEN@|$*|g" tools/eqcheck_metal_rtl.yaml > $@

# CI runs both jobs, since no other step proves release 1.5's synthesized
# netlist equal to its RTL.
PORT_RTL_JOBS ?= tied metal

port-rtl-equivalence: $(addprefix $(PORT_RTL_EQ_DIR)/,in/metal_gates.v $(foreach job,$(PORT_RTL_JOBS),in/$(job).v job_$(job).yaml))
	@cd $(realpath $(PORT_RTL_EQ_DIR)) && status=0; \
	for job in $(PORT_RTL_JOBS); do \
	    eqcheck --config job_$$job.yaml > $$job.eqcheck.log 2>&1 || status=1; \
	    echo "$$job: $$(grep -h 'Verdict' $$job.eqcheck.log | cut -c1-160)"; \
	done; exit $$status

# Release 1.6's RTL without the ties must fail: its port flops clear a cycle
# earlier and it reads revision 0x04.
PORT_RTL_EQ_BAD = $(PORT_RTL_EQ_DIR)_bad

port-rtl-equivalence-bad: $(addprefix $(PORT_RTL_EQ_DIR)/,in/metal_gates.v)
	rm -rf $(PORT_RTL_EQ_BAD) && mkdir -p $(PORT_RTL_EQ_BAD)/in
	$(call spare_golden,untied,$(PORT_RTL_FILES),$(PORT_RTL_EQ_BAD))
	cp -r $(PORT_RTL_EQ_DIR)/in/metal_gates.v $(PORT_RTL_EQ_DIR)/in/stages $(PORT_RTL_EQ_BAD)/in/
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|; s|@GOLDEN@|untied|g" tools/eqcheck_metal_rtl.yaml > $(PORT_RTL_EQ_BAD)/job.yaml
	@cd "$$(realpath $(PORT_RTL_EQ_BAD))" && $(realpath scripts/run_check.sh) --expect-fail 'Verdict: NOT-EQUIVALENT' \
	    port-rtl-equivalence-untied ../eqcheck_rtl_bad.log 1800 'Verdict: EQUIVALENT' eqcheck --config job.yaml

# ---------------------------------------------------------------- release 1.7
# The release's copy of release 1.2's RTL with the port clear, synthesized
# with the grade's script settings and constraints (flow/port_1067.mk).
$(PORT1067_SYNTH_NETLIST): $(call stamps,$(PORT1067_RTL_FILES) tools/synth.tcl $(G_SDC_FILES))
	@mkdir -p $(PORT1067_SYNTH_DIR)
	SYNTH_TOP=rroi SYNTH_RTL="$(PORT1067_RTL_FILES)" SYNTH_SDC=constraints/rroi_1067_func.sdc \
	SYNTH_OUT=$(PORT1067_SYNTH_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR) RAM_LIB=$(RAM_LIB) \
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(G_SLVT_PRICE) \
	gatesyn tools/synth.tcl > $(PORT1067_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(PORT1067_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(PORT1067_SYNTH_DIR)/synth.log

# eqcheck proves the release's placed netlist equal to its RTL in capture
# mode, as the grade's job does (tools/eqcheck.yaml).
PORT1067_EQ_DIR = $(PORT1067_DIR)/eqcheck

$(PORT1067_EQ_DIR)/in/ref.v: $(call stamps,$(PORT1067_RTL_FILES))
	@mkdir -p $(PORT1067_EQ_DIR)/in
	gatesyn ref --top rroi $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(PORT1067_EQ_DIR)/in/ref.findings -o $@ $(PORT1067_RTL_FILES) > $(PORT1067_EQ_DIR)/ref.log 2>&1

$(PORT1067_EQ_DIR)/in/rroi.v: $(call stamps,$(PORT1067_PLACED_NETLIST) tools/drop_output.tcl)
	@mkdir -p $(PORT1067_EQ_DIR)/in
	tclsh tools/drop_output.tcl scan_out $(PORT1067_PLACED_NETLIST) $@

$(PORT1067_EQ_DIR)/job.yaml: $(call stamps,tools/eqcheck.yaml $(PORT1067_SYNTH_NETLIST))
	@mkdir -p $(PORT1067_EQ_DIR)/in
	rm -rf $(PORT1067_EQ_DIR)/in/stages && cp -r $(PORT1067_SYNTH_DIR)/stages $(PORT1067_EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" tools/eqcheck.yaml > $@

.PHONY: port1067-equivalence
port1067-equivalence: $(PORT1067_EQ_DIR)/job.yaml $(PORT1067_EQ_DIR)/in/ref.v $(PORT1067_EQ_DIR)/in/rroi.v
	cd $(realpath $(PORT1067_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status

# Release 1.7's RTL with port_rst tied to 0 and the revision at 0x02
# against release 1.2's synthesized netlist, and release 1.2's RTL against
# the same netlist (tools/eqcheck_grade_rtl.yaml): 1.7 tied = 1.2.
PORT1067_RTL_EQ_DIR = $(PORT1067_DIR)/eqcheck_rtl

$(PORT1067_RTL_EQ_DIR)/tied/copied: $(PORT1067_COPIED) scripts/tie_release17.py
	rm -rf $(PORT1067_RTL_EQ_DIR)/tied && mkdir -p $(PORT1067_RTL_EQ_DIR)/tied
	cp $(PORT1067_RTL_FILES) $(PORT1067_RTL_EQ_DIR)/tied/
	python3 scripts/tie_release17.py $(PORT1067_RTL_EQ_DIR)/tied
	touch $@

$(PORT1067_RTL_EQ_DIR)/in/tied.v: $(PORT1067_RTL_EQ_DIR)/tied/copied
	$(call spare_golden,tied,$(addprefix $(PORT1067_RTL_EQ_DIR)/tied/,$(notdir $(PORT1067_RTL_FILES))),$(PORT1067_RTL_EQ_DIR))

$(PORT1067_RTL_EQ_DIR)/in/grade.v: $(call stamps,$(G_RTL_FILES))
	$(call spare_golden,grade,$(G_RTL_FILES),$(PORT1067_RTL_EQ_DIR))

$(PORT1067_RTL_EQ_DIR)/in/grade_gates.v: $(call stamps,$(G_SYNTH_NETLIST))
	@mkdir -p $(PORT1067_RTL_EQ_DIR)/in
	rm -rf $(PORT1067_RTL_EQ_DIR)/in/stages && cp -r $(G_SYNTH_DIR)/stages $(PORT1067_RTL_EQ_DIR)/in/stages
	cp $(G_SYNTH_NETLIST) $@

$(PORT1067_RTL_EQ_DIR)/job_%.yaml: $(call stamps,tools/eqcheck_grade_rtl.yaml)
	@mkdir -p $(PORT1067_RTL_EQ_DIR)
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|; s|@GOLDEN@|$*|g" tools/eqcheck_grade_rtl.yaml > $@

.PHONY: port1067-rtl-equivalence port1067-rtl-equivalence-bad
port1067-rtl-equivalence: $(addprefix $(PORT1067_RTL_EQ_DIR)/,in/grade_gates.v in/tied.v in/grade.v job_tied.yaml job_grade.yaml)
	@cd $(realpath $(PORT1067_RTL_EQ_DIR)) && status=0; \
	for job in tied grade; do \
	    eqcheck --config job_$$job.yaml > $$job.eqcheck.log 2>&1 || status=1; \
	    echo "$$job: $$(grep -h 'Verdict' $$job.eqcheck.log | cut -c1-160)"; \
	done; exit $$status

# Release 1.7's RTL without the ties must fail: its port flops clear a cycle
# earlier and it reads revision 0x05.
PORT1067_RTL_EQ_BAD = $(PORT1067_RTL_EQ_DIR)_bad

port1067-rtl-equivalence-bad: $(PORT1067_COPIED) $(addprefix $(PORT1067_RTL_EQ_DIR)/,in/grade_gates.v)
	rm -rf $(PORT1067_RTL_EQ_BAD) && mkdir -p $(PORT1067_RTL_EQ_BAD)/in
	$(call spare_golden,untied,$(PORT1067_RTL_FILES),$(PORT1067_RTL_EQ_BAD))
	cp -r $(PORT1067_RTL_EQ_DIR)/in/grade_gates.v $(PORT1067_RTL_EQ_DIR)/in/stages $(PORT1067_RTL_EQ_BAD)/in/
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|; s|@GOLDEN@|untied|g" tools/eqcheck_grade_rtl.yaml > $(PORT1067_RTL_EQ_BAD)/job.yaml
	@cd "$$(realpath $(PORT1067_RTL_EQ_BAD))" && $(realpath scripts/run_check.sh) --expect-fail 'Verdict: NOT-EQUIVALENT' \
	    port1067-rtl-equivalence-untied ../eqcheck_rtl_bad.log 1800 'Verdict: EQUIVALENT' eqcheck --config job.yaml
