# ============================================================================
# report_place_1067.tcl : placed timing at the slow corner, speed grade 1067
# ============================================================================
# Release 1.0's placement report (report_place.tcl) on the grade's settings
# and constraints, and the worst setup slack of every endpoint, from which
# scripts/timing_classes.py gives the worst slack of each class of paths.

source [file join [file dirname [info script]] stage_1067.tcl]
run_release_stage report_place.tcl

report_checks -path_delay max -format end -group_path_count 100000 -digits 1 \
    > $::env(LAYOUT_DIR)/reports/3_5_setup_all_ends.rpt
