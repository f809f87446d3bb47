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
LAYOUT_RUN = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
             SYNTH_NETLIST=$(SYNTH_NETLIST) laypnr -exit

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
