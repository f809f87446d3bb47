# ============================================================================
# Makefile : build targets of the rroi block
# ============================================================================

include flow/flow.mk
include tools/tools.mk

.PHONY: synth floorplan place cts global-route route final gds picture views layout
.PHONY: check-floorplan equivalence early

# ---------------------------------------------------------------- implementation
synth: $(SYNTH_NETLIST)

floorplan: $(LAYOUT_DIR)/2_5_scan_swap.odb

place: $(PLACE_REPORT)

cts: $(LAYOUT_DIR)/4_1_cts.odb

global-route: $(LAYOUT_DIR)/5_1_global_route.odb

route: $(LAYOUT_DIR)/5_3_fill.odb

final: $(FINAL_REPORTS)

gds: $(FINAL_GDS)

picture: picture-run

views: $(VIEWS)

layout: final gds views

# ---------------------------------------------------------------- checks
check-floorplan: check-floorplan-run

equivalence: equivalence-run

early: $(PLACED_DEF)
	signoff run signoff/rroi.toml --early $(PLACED_DEF)

# ---------------------------------------------------------------- continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh
