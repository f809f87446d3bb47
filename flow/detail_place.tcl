# ============================================================================
# detail_place.tcl : legal placement of every cell
# ============================================================================

read_db $::env(LAYOUT_DIR)/3_3_repair.odb
source [file join [file dirname [info script]] settings.tcl]

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_4_detail_place
write_verilog $layout/3_4_detail_place.v
