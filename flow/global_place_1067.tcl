# ============================================================================
# global_place_1067.tcl : timing-driven global placement at the grade's clock, speed grade 1067
# ============================================================================
# Release 1.0's stage global_place.tcl, unchanged, on the grade's settings and
# constraints (stage_1067.tcl).

source [file join [file dirname [info script]] stage_1067.tcl]
run_release_stage global_place.tcl
