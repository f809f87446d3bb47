# ============================================================================
# repair.tcl : slew, capacitance and fanout repair after stitching
# ============================================================================

read_db $::env(LAYOUT_DIR)/3_2_scan_stitch.odb
source [file join [file dirname [info script]] settings.tcl]
read_constraints

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
repair_design

save_stage 3_3_repair
