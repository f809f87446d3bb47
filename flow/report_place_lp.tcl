# ============================================================================
# report_place_lp.tcl : placed timing at the slow corner, release 1.3
# ============================================================================
# Release 1.0's placement report, and the worst setup slack of every
# endpoint, from which scripts/timing_classes.py gives each class's worst.

source [file join [file dirname [info script]] report_place.tcl]

report_checks -path_delay max -format end -group_path_count 100000 -digits 1 \
    > $::env(LAYOUT_DIR)/reports/3_5_setup_all_ends.rpt
