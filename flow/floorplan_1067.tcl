# ============================================================================
# floorplan_1067.tcl : L-shaped die, rows and tracks of release 1.0, speed grade 1067
# ============================================================================
# Release 1.0's stage floorplan.tcl, unchanged, on the grade's settings and
# constraints (stage_1067.tcl).

source [file join [file dirname [info script]] stage_1067.tcl]
run_release_stage floorplan.tcl
