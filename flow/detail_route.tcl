# ============================================================================
# detail_route.tcl : detailed routing on the global routes
# ============================================================================

read_db $::env(LAYOUT_DIR)/5_1_global_route.odb
set timing_corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
read_constraints constraints/rroi_flow.sdc

# ---------------------------------------------------------------- entry
# Detailed routing starts only from global routes without overflow and
# with setup and hold nearly met, as the global route stage found them.
set reports $layout/reports
set summary [open $reports/5_1_summary.rpt]
set figures [read $summary]
close $summary
regexp -line {^overflow\s+(\S+)} $figures -> overflow
regexp -line {^setup WNS\s+(\S+)} $figures -> setup_wns
regexp -line {^hold WNS\s+(\S+)} $figures -> hold_wns
if {$overflow > 0 || $setup_wns < -10 || $hold_wns < -5} {
    error "global routes not ready: overflow $overflow, setup $setup_wns ps, hold $hold_wns ps"
}

# ---------------------------------------------------------------- route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/5_2_route_drc.rpt \
    -verbose 1

save_stage 5_2_detail_route
