# ============================================================================
# repair_1067.tcl : electrical and setup repair at placement, speed grade 1067
# ============================================================================
# Release 1.0 repairs only slew, capacitance and fanout here and leaves
# setup to the tree. At the grade's 937.5 ps the placed paths need sizing
# and Vt swaps before the tree is built, so that the tree is balanced over
# the cells that stay: setup is repaired at the slow corner on the placed
# wires, with ideal clocks.

read_db $::env(LAYOUT_DIR)/3_2_scan_stitch.odb
source [file join [file dirname [info script]] settings_1067.tcl]
read_constraints

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
repair_design

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
repair_timing -setup
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage 3_3_repair
