# ============================================================================
# views_1067.tcl : timing view of one corner and the abstract, speed grade 1067
# ============================================================================
# Release 1.0's stage views.tcl, unchanged, on the grade's settings and
# constraints (stage_1067.tcl).

source [file join [file dirname [info script]] stage_1067.tcl]
run_release_stage views.tcl
