# ============================================================================
# estimate_power.tcl : workload power of a layout at TT
# ============================================================================

set kit $::env(PLATFORM_DIR)

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc required_file {variable} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        fail "$variable: no readable file given"
    }
    return $::env($variable)
}

set design_def  [required_file POWER_DEF]
set saif_file   [required_file POWER_SAIF]
set sim_log     [required_file POWER_SIM_LOG]
set report_file $::env(POWER_REPORT)

# ---------------------------------------------------------------- simulation run
# The bench must have passed, and the activity module gives the run's clock
# cycles and each bank's enabled cycles.
set log [open $sim_log]
set sim_text [read $log]
close $log
if {![regexp -line {^BENCH PASS$} $sim_text]} {
    fail "simulation: no BENCH PASS in $sim_log"
}
if {![regexp -line {^ACTIVITY run cycles (\d+) time_ns ([0-9.]+)$} $sim_text -> run_cycles run_ns]} {
    fail "simulation: no run line in $sim_log"
}
if {![regexp -line {^FIGURE cycles (\d+)$} $sim_text -> workload_cycles]} {
    fail "simulation: no workload cycle count in $sim_log"
}
if {$run_cycles == 0} {
    fail "simulation: the run has no clock cycle"
}
set bench_period_ns [expr {$run_ns / $run_cycles}]

set enabled [dict create]
foreach {line path count rises} [regexp -all -line -inline \
        {^ACTIVITY bank rroi_tb\.dut\.(\S+)\.u_activity enabled (\d+) clock_rises (\d+)$} $sim_text] {
    dict set enabled $path [list $count $rises]
}

# ---------------------------------------------------------------- libraries
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
    read_lef $kit/lef/$lef
}
foreach vt {LVT SLVT} {
    foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz
                   OA_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib
                   SIMPLE_%s_TT_nldm_211120.lib.gz} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

read_def $design_def

# ---------------------------------------------------------------- constraints
# Clocks are propagated once a tree is built. Before that the clock net is
# ideal, and the tree's buffers are missing from the estimate.
set ::clock_tree_built [expr {[info exists ::env(POWER_CLOCK_TREE)] && $::env(POWER_CLOCK_TREE)}]
read_sdc constraints/rroi_func.sdc

# ---------------------------------------------------------------- parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef [required_file POWER_SPEF]
    set parasitics "extracted ([file tail $::env(POWER_SPEF)])"
} else {
    source $kit/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ---------------------------------------------------------------- activity
read_saif -scope rroi_tb/dut $saif_file

with_output_to_variable annotation { report_activity_annotation }
puts -nonewline $annotation
set annotated_pins 0
set total_pins     0
foreach {line origin count} [regexp -all -line -inline {^(\w+)\s+(\d+)$} $annotation] {
    incr total_pins $count
    if {$origin ne "unannotated"} {
        incr annotated_pins $count
    }
}
if {$total_pins == 0} {
    fail "activity: no pin count in the annotation report"
}

# No figure is given below 95% of pins annotated, the sign-off's floor.
set annotated_floor 95.0
set annotated_share [expr {100.0 * $annotated_pins / $total_pins}]
if {$annotated_share < $annotated_floor} {
    fail [format "activity: %.2f%% of pins annotated, below the floor of %.1f%%" $annotated_share $annotated_floor]
}

# ---------------------------------------------------------------- power
# design_power gives internal, switching, leakage and total in W for the
# design, then the sequential, combinational, clock, macro and pad groups.
set groups {total sequential combinational clock macro pad}
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 4 * [llength $groups]} {
    fail "power: [llength $power] values from design_power"
}
foreach group $groups {
    foreach kind {internal switching leakage total} {
        dict set split $group $kind [expr {1000.0 * [lindex $power 0]}]
        set power [lrange $power 1 end]
    }
}

# Every SRAM is charged 3 mW beyond its Liberty power, as at sign-off, for
# the drop at full read rate.
set sram_cell     fakeram_256x64
set sram_added_mw 3.0
set srams [get_cells -filter "ref_name == $sram_cell"]
set sram_count [llength $srams]
if {$sram_count == 0} {
    fail "design: no $sram_cell instance"
}
set sram_liberty_mw  [dict get $split macro total]
set sram_added       [expr {$sram_added_mw * $sram_count}]
set clock_mw         [dict get $split clock total]
set sequential_mw    [dict get $split sequential total]
set combinational_mw [dict get $split combinational total]
set leakage_mw       [dict get $split total leakage]
set total_mw         [expr {[dict get $split total total] + $sram_added}]
if {![string is double -strict $total_mw] || $total_mw <= $sram_added} {
    fail "power: total $total_mw mW is not a figure"
}

# ---------------------------------------------------------------- banks
# A clock pin's rises per bench cycle are half its transition density times
# the bench's clock period. The timer gives a pin on an ungated clock the
# clock's own rate, so its rate is held against the rises counted in the
# simulation, to catch a gated pin that is charged at the full rate.
set rate_tolerance 0.02
set bank_lines {}
set sram_sum_mw 0.0
foreach sram $srams {
    set name  [string map {\\ {}} [get_full_name $sram]]
    set clock_pin [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
    lassign [get_property $clock_pin activity] density duty origin
    set rate [expr {$density * $bench_period_ns * 1e-9 / 2.0}]
    if {![dict exists $enabled $name]} {
        fail "simulation: no enable count for $name"
    }
    lassign [dict get $enabled $name] count rises
    set simulated_rate [expr {double($rises) / $run_cycles}]
    set duty_share [expr {100.0 * $count / $run_cycles}]
    set sram_mw    [expr {1000.0 * [lindex [sta::instance_power $sram [sta::cmd_scene]] 3]}]
    set sram_sum_mw [expr {$sram_sum_mw + $sram_mw}]
    lappend bank_lines [format "%-34s %8.4f %8.4f %-7s %7.2f %8.3f %8.3f" $name $rate $simulated_rate \
        $origin $duty_share $sram_mw [expr {$sram_mw + $sram_added_mw}]]
    if {abs($rate - $simulated_rate) > $rate_tolerance * $simulated_rate} {
        fail [format "activity: %s clk at %.4f rises a cycle (%s), %.4f in the simulation" \
            $name $rate $origin $simulated_rate]
    }
}
if {[dict size $enabled] != [llength $srams]} {
    fail "simulation: [dict size $enabled] enable counts for [llength $srams] SRAMs"
}
if {abs($sram_sum_mw - $sram_liberty_mw) > 0.01 * $sram_liberty_mw} {
    fail [format "power: the macro group holds %.2f mW, its SRAMs %.2f mW" $sram_liberty_mw $sram_sum_mw]
}

# ---------------------------------------------------------------- report
set report [list \
    "Design       $design_def" \
    "Activity     $saif_file" \
    "Run          $run_cycles cycles, [format %.3f $run_ns] ns, bench clock [format %.4f $bench_period_ns] ns, workload $workload_cycles cycles" \
    "Parasitics   $parasitics" \
    "Clock tree   [expr {$::clock_tree_built ? {built, clocks propagated} : {none, ideal clocks}}]" \
    "Corner       TT" \
    "" \
    [format "%-36s %10s" "Group" "mW"] \
    [format "%-36s %10.2f" "SRAM, Liberty ($sram_count instances)" $sram_liberty_mw] \
    [format "%-36s %10.2f" "SRAM, added ($sram_added_mw mW each)" $sram_added] \
    [format "%-36s %10.2f" "Clock network" $clock_mw] \
    [format "%-36s %10.2f" "Other sequential" $sequential_mw] \
    [format "%-36s %10.2f" "Combinational" $combinational_mw] \
    [format "%-36s %10.2f" "Total" $total_mw] \
    [format "%-36s %10.2f" "Leakage (within the groups)" $leakage_mw] \
    "" \
    [format "Annotated pins %d of %d, %.2f%% (floor %.1f%%)" $annotated_pins $total_pins $annotated_share $annotated_floor] \
    "" \
    [format "%-34s %8s %8s %-7s %7s %8s %8s" "Bank SRAM" "clk/cyc" "sim/cyc" "origin" "ce %" "lib mW" "+3 mW"] \
    {*}$bank_lines]

# ---------------------------------------------------------------- cells apart
# Cells named by POWER_APART (release 1.4's spares) are summed apart, each
# clocked one with its share of the leaf buffer that drives its clock pin,
# split by the count of the buffer's loads.
if {[info exists ::env(POWER_APART)] && $::env(POWER_APART) ne ""} {
    set apart [get_cells $::env(POWER_APART)]
    if {![llength $apart]} {
        fail "apart: no cell matches $::env(POWER_APART)"
    }
    set apart_mw 0.0
    set leaf_mw  0.0
    set clocked  0
    foreach cell $apart {
        set apart_mw [expr {$apart_mw + 1000.0 * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {![llength $clock_pin]} continue
        incr clocked
        set net [get_nets -of_objects $clock_pin]
        set loads  [get_pins -of_objects $net -filter "direction == input"]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            fail "apart: [get_full_name $clock_pin] has [llength $driver] drivers"
        }
        set buffer [get_cells -of_objects $driver]
        set share  [expr {1000.0 * [lindex [sta::instance_power $buffer [sta::cmd_scene]] 3] / [llength $loads]}]
        set leaf_mw [expr {$leaf_mw + $share}]
    }
    lappend report "" \
        [format "%-36s %10.3f" "Apart: [llength $apart] cells ($::env(POWER_APART))" $apart_mw] \
        [format "%-36s %10.3f" "Apart: leaf share, $clocked clocked" $leaf_mw] \
        [format "%-36s %10.3f" "Apart: total" [expr {$apart_mw + $leaf_mw}]]
}

set out [open $report_file w]
puts $out [join $report "\n"]
close $out
puts [join $report "\n"]

# The timer's own table, before the SRAMs' added power
report_power -digits 4

puts [format "POWER PASS %.2f mW" $total_mw]
