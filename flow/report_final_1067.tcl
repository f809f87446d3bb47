# ============================================================================
# report_final_1067.tcl : routed timing of one mode at one corner, speed grade 1067
# ============================================================================
# Release 1.0's stage report_final.tcl, unchanged, on the grade's settings and
# constraints (stage_1067.tcl).

source [file join [file dirname [info script]] stage_1067.tcl]
run_release_stage report_final.tcl
