# ============================================================================
# Makefile : build targets of the rroi block
# ============================================================================

include flow/flow.mk
include tools/tools.mk

.PHONY: synth floorplan place check-floorplan equivalence early

# ---------------------------------------------------------------- implementation
synth: $(SYNTH_NETLIST)

floorplan: $(LAYOUT_DIR)/2_5_scan_swap.odb

place: $(PLACE_REPORT)

# ---------------------------------------------------------------- checks
check-floorplan: check-floorplan-run

equivalence: equivalence-run

early: $(PLACED_DEF)
	signoff run signoff/rroi.toml --early $(PLACED_DEF)

# ---------------------------------------------------------------- continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh
