# ============================================================================
# report_place.tcl : placed timing at the slow corner
# ============================================================================

read_db $::env(LAYOUT_DIR)/3_4_detail_place.odb
source [file join [file dirname [info script]] settings.tcl]
read_constraints

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# ---------------------------------------------------------------- timing
# Ideal clocks, since the tree is not built yet. The constraints carry the
# 5% derates, the SRAM's 10% and the setup uncertainty.
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/3_5_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/3_5_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/3_5_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_5_electrical.rpt

# ---------------------------------------------------------------- flow checks
# The run fails on an unconstrained endpoint or a supply pin off the grid.
with_output_to_variable unchecked { check_setup -verbose }
set report [open $reports/3_5_check_setup.rpt w]
puts -nonewline $report $unchecked
close $report
if {[string trim $unchecked] ne ""} {
    error "timing checks missing:\n$unchecked"
}
check_power_grid -net VDD
check_power_grid -net VSS

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]

# ---------------------------------------------------------------- cells
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 slvt 0 area 0.0]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[string match SDF* [$master getName]]} { dict incr counts flops }
    if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr counts slvt }
}

set summary [open $reports/3_5_summary.rpt w]
puts $summary [format "setup WNS        %10.1f ps" $setup_wns]
puts $summary [format "setup TNS        %10.1f ps" $setup_tns]
puts $summary [format "hold WNS         %10.1f ps" $hold_wns]
puts $summary [format "cells            %10d" [dict get $counts cells]]
puts $summary [format "flip-flops       %10d" [dict get $counts flops]]
puts $summary [format "SLVT share       %10.1f %%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "cell area        %10.1f um2" [dict get $counts area]]
close $summary
puts [exec cat $reports/3_5_summary.rpt]
