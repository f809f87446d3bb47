# ============================================================================
# fill.tcl : decap and filler cells in every row after routing
# ============================================================================

read_db $::env(LAYOUT_DIR)/5_2_detail_route.odb
source [file join [file dirname [info script]] settings.tcl]

# Decap cells take the wide gaps and fillers the rest, in both thresholds,
# so that wells, implants and rails run unbroken along each row. Signals
# are routed from M2 up, and these cells hold no metal but their M1 rails
# and plates, so the routes stay as they are.
set fillers {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 5_3_fill
