# ============================================================================
# hold_ends.tcl : worst hold slack of every endpoint, one corner
# ============================================================================
# Run in a layout session as timing_ends.tcl is, with FINAL_DIR, ENDS_SDC
# and ENDS_REPORT set. The corner is fast unless ENDS_CORNER names another.

read_db $::env(FINAL_DIR)/rroi.odb
set timing_corners {fast}
if {[info exists ::env(ENDS_CORNER)]} {
    set timing_corners [list $::env(ENDS_CORNER)]
}
source flow/settings.tcl
set spef $::env(FINAL_DIR)/rroi.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(ENDS_SDC)
read_spef $spef
report_checks -path_delay min -format end -group_path_count 100000 -digits 1 > $::env(ENDS_REPORT)
report_worst_slack -min
