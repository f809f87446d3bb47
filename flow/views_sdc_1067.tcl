# ============================================================================
# views_sdc_1067.tcl : one sign-off mode's constraints written out flat, speed grade 1067
# ============================================================================
# Release 1.0's stage views_sdc.tcl, unchanged, on the grade's settings and
# constraints (stage_1067.tcl).

source [file join [file dirname [info script]] stage_1067.tcl]
run_release_stage views_sdc.tcl
