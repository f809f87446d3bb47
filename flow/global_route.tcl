# ============================================================================
# global_route.tcl : global routes, repair on their wires, antennas
# ============================================================================

read_db $::env(LAYOUT_DIR)/4_1_cts.odb
set timing_corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
read_constraints constraints/rroi_flow.sdc

# ---------------------------------------------------------------- layers
# Signals stay on M2 to M7, below the M8 and M9 supply mesh; the clock tree
# runs on M4 to M7, where its wires are widest and least resistive.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity held back for detailed routing. M2 carries the row rails and
# most pin access of the cells, and M3 the rest of it, so both keep half
# and two thirds of their tracks. M4 also brings the bank pins out along
# the SRAMs' pin edges. M5 to M7 run over the crossbar's long bank-to-lane
# wires and keep most of their tracks.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# The overflow is read from the final congestion table of each run.
proc overflow_in {report} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ / +\d+ / +(\d+)} $report -> overflow]} {
        error "no congestion table in the global route's report"
    }
    return $overflow
}

set reports $layout/reports
file mkdir $reports
with_output_to_variable routing {
    global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
}
puts $routing
overflow_in $routing

# ---------------------------------------------------------------- repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The hold margin is wider than at the tree, because the routed wires of
# the scan inputs, which run from the west edge to the head of each chain,
# came out up to 7 ps faster than their global routes.
global_route -start_incremental
repair_timing -setup_margin 5 -hold_margin 10
detailed_placement
with_output_to_variable routing { global_route -end_incremental -verbose }
puts $routing
set overflow [overflow_in $routing]

# ---------------------------------------------------------------- antennas
# The kit's technology LEF gives no antenna rules and its library no diode,
# so the check finds nothing here. A violation stops the stage.
with_output_to_variable antennas { check_antennas }
puts $antennas
if {![regexp {Found 0 net violations} $antennas]} {
    error "antenna violations on the global routes"
}

# ---------------------------------------------------------------- figures
estimate_parasitics -global_routing
set summary [open $reports/5_1_summary.rpt w]
puts $summary [format "overflow         %10d" $overflow]
puts $summary [format "setup WNS        %10.1f ps" [sta::worst_slack -max]]
puts $summary [format "setup TNS        %10.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "hold WNS         %10.1f ps" [sta::worst_slack -min]]
puts $summary [format "hold TNS         %10.1f ps" [sta::total_negative_slack -min]]
close $summary
puts [exec cat $reports/5_1_summary.rpt]

save_stage 5_1_global_route
