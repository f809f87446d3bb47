# ============================================================================
# cts_1067.tcl : clock trees, bank clocks and repair at both corners, speed grade 1067
# ============================================================================
# Release 1.0's stage cts.tcl, unchanged, on the grade's settings and
# constraints (stage_1067.tcl).

source [file join [file dirname [info script]] stage_1067.tcl]
run_release_stage cts.tcl
