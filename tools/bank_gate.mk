# ============================================================================
# bank_gate.mk : release 1.3 bank clock gate testbench
# ============================================================================

BANK_GATE_DIR = $(CHECK_DIR)/lp/bank_gate
BANK_GATE_TB  = tests/bank_gate/bank_gate_tb.sv
BANK_GATE_SIM = $(POPPY) --threads 2 --build-threads 4

.PHONY: lp-check-bank-gate lp-check-bank-gate-bad

# run, directory, bank wrapper, [expected failure]
define bank_gate_run
	@mkdir -p $(2)
	@printf '%s\n' $(KIT_MODELS) $(RAM_MODEL) $(LP_SRC)/rtl/rroi_clock_gate.v $(3) $(BANK_GATE_TB) > $(2)/files.f
	@$(RUN_CHECK) $(if $(4),--expect-fail '$(4)') $(1) $(2)/sim.log 120 '^BANKGATE PASS' \
	    $(BANK_GATE_SIM) -f $(2)/files.f --top bank_gate_tb
endef

# ---------------------------------------------------------------- patched wrapper
lp-check-bank-gate: $(KIT_MODELS) $(LP_COPIED)
	$(call bank_gate_run,bank-gate,$(BANK_GATE_DIR),$(LP_SRC)/rtl/rroi_bank.v)

# ---------------------------------------------------------------- enable one cycle late
# A copy of the wrapper whose gate enable is registered once more. The
# edits are counted, so that a change of the wrapper's text stops the run
# instead of simulating an unchanged copy.
BANK_GATE_LATE = $(BANK_GATE_DIR)_late/rroi_bank.v

lp-check-bank-gate-bad: $(KIT_MODELS) $(LP_COPIED)
	@mkdir -p $(dir $(BANK_GATE_LATE))
	sed -e 's/^\( *\.enable *\)(ce),/\1(ce_late),/' \
	    -e '/^ *wire ram_clk;/a\    reg  ce_late;\n\n    always @(posedge clk) begin\n        ce_late <= ce;\n    end' \
	    $(LP_SRC)/rtl/rroi_bank.v > $(BANK_GATE_LATE)
	@test "$$(grep -c 'ce_late' $(BANK_GATE_LATE))" -eq 3 || \
	    { echo "FAIL bank-gate-late: gate enable not found in $(LP_SRC)/rtl/rroi_bank.v"; exit 1; }
	$(call bank_gate_run,bank-gate-late,$(BANK_GATE_DIR)_late,$(BANK_GATE_LATE),^FAIL functional: [0-9]+ edges with ce high without an SRAM clock rise)
