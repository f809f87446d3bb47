# ============================================================================
# detail_route_1067.tcl : detailed routing on the global routes, speed grade 1067
# ============================================================================
# Release 1.0's stage detail_route.tcl, unchanged, on the grade's settings and
# constraints (stage_1067.tcl).

source [file join [file dirname [info script]] stage_1067.tcl]
run_release_stage detail_route.tcl
