# ============================================================================
# timing_ends.tcl : worst setup slack of every endpoint of a routed layout
# ============================================================================
# Run in a layout session with LAYOUT_DIR, LAYOUT_THREADS and PLATFORM_DIR
# as the flow sets them, and FINAL_DIR (the routed database and its
# parasitics), ENDS_SDC (the functional constraints of that release) and
# ENDS_REPORT set. Times the slow corner as the final reports do: the
# parasitics before the constraints, so that the port budgets find the
# routed clock arrival, and again after them for the port loads.

read_db $::env(FINAL_DIR)/rroi.odb
set timing_corners {slow}
source flow/settings.tcl
set spef $::env(FINAL_DIR)/rroi.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(ENDS_SDC)
read_spef $spef
report_checks -path_delay max -format end -group_path_count 100000 -digits 1 > $::env(ENDS_REPORT)
report_worst_slack -max
