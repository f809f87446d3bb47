# ============================================================================
# global_route_1067.tcl : global routes, repair on their wires, antennas, speed grade 1067
# ============================================================================
# Release 1.0's stage global_route.tcl, unchanged, on the grade's settings and
# constraints (stage_1067.tcl).

source [file join [file dirname [info script]] stage_1067.tcl]
run_release_stage global_route.tcl
