# ============================================================================
# views.mk : hand-off views read back in laypnr and KLayout
# ============================================================================
# Included by tools/tools.mk. The check reads what make views has built and
# fails when a view is missing; it never builds one. Each laypnr session
# loads one corner: with several loaded, the fast view would be timed with
# the slow corner's delays and hide hold misses.

VIEW_CHECK_DIR ?= build/checks/views
VIEW_THREADS   ?= 2

.PHONY: read-views read-views-bad view-top

# run, report stem, views folder, session, corner, [mode], [expected failure]
define view_session
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(3) VIEW_SESSION=$(4) VIEW_CORNER=$(5) VIEW_MODE=$(6) \
	    VIEW_REPORT=$(2).rpt VIEW_THREADS=$(VIEW_THREADS) VIEW_TOP=$(VIEW_TOP) VIEW_TOP_SDC=$(VIEW_TOP_SDC) \
	    $(RUN_CHECK) $(if $(7),--expect-fail '$(7)') $(1) $(2).log 900 '^VIEWS PASS' \
	    laypnr -exit scripts/read_views.tcl
endef

# KLayout reads the GDS against the abstract's size and L, then two lanes
# of three sessions, one lane for each corner, run side by side.
read-views:
	@mkdir -p $(VIEW_CHECK_DIR)
	@failed=0; \
	$(RUN_CHECK) gds $(VIEW_CHECK_DIR)/gds.log 300 '^GDS PASS' \
	    $(KLAYOUT) -zz -r scripts/read_gds.py -rd gds=$(VIEWS_DIR)/rroi.gds -rd lef=$(VIEWS_DIR)/rroi.lef -rd ram=fakeram_256x64 \
	    || failed=1; \
	pids=""; \
	for corner in SS FF; do \
	    ( status=0; \
	      for session in top netlist-func netlist-shift; do \
	          mode=$${session#netlist-}; [ "$$mode" = top ] && mode=""; \
	          $(call view_session,views-$$session-$$corner,$(VIEW_CHECK_DIR)/$${session}_$$corner,$(VIEWS_DIR),$${session%%-*},$$corner,$$mode) \
	              || status=1; \
	      done; exit $$status ) > $(VIEW_CHECK_DIR)/lane_$$corner.out 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(VIEW_CHECK_DIR)/lane_SS.out $(VIEW_CHECK_DIR)/lane_FF.out; \
	cat $(VIEW_CHECK_DIR)/top_*.rpt $(VIEW_CHECK_DIR)/netlist-*.rpt > $(VIEW_CHECK_DIR)/views.rpt 2> /dev/null; \
	if [ $$failed -ne 0 ]; then echo "FAIL views: see $(VIEW_CHECK_DIR)/"; exit 1; fi; \
	echo "PASS views"

# A copy of the views whose slow Liberty view is cut off after 2,000 lines.
read-views-bad:
	@mkdir -p $(VIEW_CHECK_DIR)_bad/views
	@for view in $(notdir $(VIEWS)); do ln -sf $(abspath $(VIEWS_DIR))/$$view $(VIEW_CHECK_DIR)_bad/views/$$view; done
	rm -f $(VIEW_CHECK_DIR)_bad/views/rroi_ss.lib
	head -n 2000 $(VIEWS_DIR)/rroi_ss.lib > $(VIEW_CHECK_DIR)_bad/views/rroi_ss.lib
	@$(call view_session,views-truncated-liberty,$(VIEW_CHECK_DIR)_bad/top_SS,$(VIEW_CHECK_DIR)_bad/views,top,SS,,^FAIL read_liberty .*rroi_ss\.lib)
