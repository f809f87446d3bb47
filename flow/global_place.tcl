# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

read_db $::env(LAYOUT_DIR)/2_5_scan_swap.odb
source [file join [file dirname [info script]] settings.tcl]
read_constraints

set_routing_layers -signal M2-M7 -clock M4-M7

# Every port gets its own buffer, so that the outside load and driver never
# reach into the logic.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# The cells fill 46% of the L, so a target density of 60% keeps related
# logic close and still leaves room for wires and repair buffers.
global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
