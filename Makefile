# ============================================================================
# Makefile : build targets of the rroi block
# ============================================================================

include flow/flow.mk
include flow/eco.mk
include tools/tools.mk
include tools/checks.mk

.PHONY: synth floorplan place cts global-route route final gds picture views layout
.PHONY: check-floorplan equivalence early
.PHONY: check-scan check-xprop check-vt check-clocks check-targets own-checks
.PHONY: check-scan-bad check-xprop-bad check-vt-bad check-clocks-bad check-targets-bad own-checks-bad

# ---------------------------------------------------------------- implementation
synth: $(SYNTH_NETLIST)

floorplan: $(LAYOUT_DIR)/2_5_scan_swap.odb

place: $(PLACE_REPORT)

cts: $(LAYOUT_DIR)/4_1_cts.odb

global-route: $(LAYOUT_DIR)/5_1_global_route.odb

route: $(LAYOUT_DIR)/5_3_fill.odb

final: $(FINAL_REPORTS) $(HOLD_REPORT)

gds: $(FINAL_GDS)

picture: picture-run

views: $(VIEWS) $(ECO_VIEWS)

layout: final gds views

# Release 1.1: the ECO on the routed release 1.0 layout, its reports and GDS
# (flow/eco.mk).
eco: eco-layout eco-reports eco-gds eco-views

# ---------------------------------------------------------------- checks
check-floorplan: check-floorplan-run

equivalence: equivalence-run

early: $(PLACED_DEF)
	signoff run signoff/rroi.toml --early $(PLACED_DEF)

# ---------------------------------------------------------------- continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# ---------------------------------------------------------------- sign-off
# The whole sign-off of release 1.0 and of release 1.1, from the layout
# onward, each followed by the checks that the sign-off command does not
# make.
.PHONY: signoff model eco
SIGNOFF_FLAGS ?=
signoff: layout eco
	signoff run signoff/rroi.toml -j 8 --out build/signoff/rroi $(SIGNOFF_FLAGS)
	$(MAKE) own-checks SIGNOFF_REPORTS=build/signoff/rroi/report.json
	signoff run signoff/rroi_eco.toml -j 8 --out build/signoff/rroi-eco $(SIGNOFF_FLAGS)
	$(MAKE) eco-own-checks

# Reference model checks and the Murphi slot-protocol models, outside CI.
model:
	python3 model/check_model.py
	bash model/murphi/run.sh
