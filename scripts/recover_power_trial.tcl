# ============================================================================
# recover_power_trial.tcl : power recovery trial on release 1.3's tree stage
# ============================================================================

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc required_file {path} {
    if {![file readable $path]} {
        fail "no readable file $path"
    }
    return $path
}

set start_time [clock milliseconds]

set layout_folder  $::env(LAYOUT_DIR)
set release_folder [file dirname $layout_folder]
set trial_folder   $release_folder/recover_trial
set stage_database [required_file $layout_folder/4_1_cts.odb]
set saif_file      [required_file $release_folder/power_estimate/4_1_cts/activity.saif]

# ---------------------------------------------------------------- trial settings
# RECOVER_PERCENT sets the share of paths with slack that the recovery may
# take. A setting other than 100 writes its files under its own name.
set recover_percent 100
if {[info exists ::env(RECOVER_PERCENT)]} {
    set recover_percent $::env(RECOVER_PERCENT)
}
if {![string is integer -strict $recover_percent] || $recover_percent < 1 || $recover_percent > 100} {
    fail "RECOVER_PERCENT $recover_percent is not a whole percent from 1 to 100"
}
set suffix [expr {$recover_percent == 100 ? "" : "_$recover_percent"}]
set result_database $trial_folder/4_1_cts_recovered$suffix.odb
set report_file     $trial_folder/recover$suffix.rpt

# ---------------------------------------------------------------- limits
set setup_margin    15.0
set sram_cell       fakeram_256x64
set sram_added_mw   3.0
set annotated_floor 95.0
file mkdir $trial_folder

# ---------------------------------------------------------------- design
read_db $stage_database
set timing_corners {slow typical}
source [file join [file dirname [info script]] .. flow settings.tcl]
set ::clock_tree_built 1
read_constraints constraints/rroi_flow.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ---------------------------------------------------------------- activity
proc read_activity {saif_file} {
    read_saif -scope rroi_tb/dut $saif_file
    with_output_to_variable annotation { report_activity_annotation }
    puts -nonewline $annotation
    set annotated 0
    set total 0
    foreach {line origin count} [regexp -all -line -inline {^(\w+)\s+(\d+)$} $annotation] {
        incr total $count
        if {$origin ne "unannotated"} {
            incr annotated $count
        }
    }
    if {$total == 0} {
        fail "activity: no pin count in the annotation report"
    }
    set share [expr {100.0 * $annotated / $total}]
    if {$share < $::annotated_floor} {
        fail [format "activity: %.2f%% of pins annotated, below the floor of %.1f%%" $share $::annotated_floor]
    }
    return [list $annotated $total $share]
}

# ---------------------------------------------------------------- figures
# design_power gives internal, switching, leakage and total in W for the
# design, then the sequential, combinational, clock, macro and pad groups.
proc figures {} {
    set groups {total sequential combinational clock macro pad}
    set power [sta::design_power [sta::find_scene typical]]
    if {[llength $power] != 4 * [llength $groups]} {
        fail "power: [llength $power] values from design_power"
    }
    foreach group $groups {
        foreach kind {internal switching leakage total} {
            dict set split $group $kind [expr {1000.0 * [lindex $power 0]}]
            set power [lrange $power 1 end]
        }
    }
    set sram_count [llength [get_cells -filter "ref_name == $::sram_cell"]]
    if {$sram_count == 0} {
        fail "design: no $::sram_cell instance"
    }
    set sram_added [expr {$::sram_added_mw * $sram_count}]
    set result [dict create \
        sram_count    $sram_count \
        sram_liberty  [dict get $split macro total] \
        sram_added    $sram_added \
        clock         [dict get $split clock total] \
        sequential    [dict get $split sequential total] \
        combinational [dict get $split combinational total] \
        leakage       [dict get $split total leakage] \
        total         [expr {[dict get $split total total] + $sram_added}] \
        setup_slow    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
        hold_slow     [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
        hold_typical  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene typical] min]]]
    dict for {name value} $result {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "figure $name is missing ($value)"
        }
    }
    if {[dict get $result total] <= $sram_added} {
        fail "power: total [dict get $result total] mW is not a figure"
    }
    return $result
}

# ---------------------------------------------------------------- master of every cell
proc cell_masters {} {
    set masters [dict create]
    foreach instance [[ord::get_db_block] getInsts] {
        dict set masters [$instance getName] [[$instance getMaster] getName]
    }
    return $masters
}

# ---------------------------------------------------------------- before
set annotation_before [read_activity $saif_file]
set before [figures]
set masters_before [cell_masters]
report_power -scene typical -digits 4
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -digits 1

# ---------------------------------------------------------------- recovery
set recover_start [clock milliseconds]
repair_timing -recover_power $recover_percent -setup_margin $setup_margin
set recover_seconds [expr {([clock milliseconds] - $recover_start) / 1000.0}]

set legalize_start [clock milliseconds]
detailed_placement
check_placement -verbose
set legalize_seconds [expr {([clock milliseconds] - $legalize_start) / 1000.0}]

# ---------------------------------------------------------------- after
# The activity is read again, so that every resized cell's pins carry the
# file's own figures.
estimate_parasitics -placement
set annotation_after [read_activity $saif_file]
set after [figures]
set masters_after [cell_masters]
report_power -scene typical -digits 4
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -digits 1

# ---------------------------------------------------------------- changed cells
# A cell whose master keeps its name but for the threshold suffix is
# counted as a threshold swap, any other new master as a size change.
proc base_name {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
    return $base
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set resized         0
set smaller         0
set larger          0
set threshold_swaps 0
set removed         0
dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} {
        incr removed
        continue
    }
    set new_master [dict get $masters_after $name]
    if {$new_master eq $master} continue
    incr resized
    if {[base_name $new_master] eq [base_name $master]} {
        incr threshold_swaps
    } elseif {[master_area $new_master] < [master_area $master]} {
        incr smaller
    } else {
        incr larger
    }
}
set added 0
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        incr added
    }
}

# ---------------------------------------------------------------- result
write_db $result_database

set total_seconds [expr {([clock milliseconds] - $start_time) / 1000.0}]
set margin_kept [expr {[dict get $after setup_slow] >= $setup_margin}]

set rows {
    total         "Total, mW"
    sram_liberty  "SRAM, Liberty, mW"
    sram_added    "SRAM, added, mW"
    clock         "Clock network, mW"
    sequential    "Other sequential, mW"
    combinational "Combinational, mW"
    leakage       "Leakage (within the groups), mW"
    setup_slow    "Worst setup slack SS, ps"
    hold_slow     "Worst hold slack SS, ps"
    hold_typical  "Worst hold slack TT, ps"
}
set table [list [format "%-34s %10s %10s %10s" Figure Before After Change]]
foreach {key label} $rows {
    set old [dict get $before $key]
    set new [dict get $after $key]
    lappend table [format "%-34s %10.2f %10.2f %+10.2f" $label $old $new [expr {$new - $old}]]
}

set report [list \
    "Stage        $stage_database" \
    "Result       $result_database" \
    "Activity     $saif_file" \
    "Corners      slow (SS) and typical (TT) in one session; power at TT" \
    "Constraints  constraints/rroi_flow.sdc, clocks propagated" \
    "Parasitics   estimated from placement, before and after" \
    "Recovery     repair_timing -recover_power $recover_percent -setup_margin $setup_margin, then detailed_placement" \
    "" \
    {*}$table \
    "" \
    [format "SRAMs        %d, %.1f mW each added" [dict get $after sram_count] $sram_added_mw] \
    [format "Annotated    %d of %d pins before (%.2f%%), %d of %d after (%.2f%%), floor %.1f%%" \
        {*}$annotation_before {*}$annotation_after $annotated_floor] \
    [format "Cells        %d resized: %d to a smaller cell, %d to a larger, %d threshold swaps; %d added, %d removed" \
        $resized $smaller $larger $threshold_swaps $added $removed] \
    [format "Run time     recovery %.1f s, legalization %.1f s, whole script %.1f s" \
        $recover_seconds $legalize_seconds $total_seconds] \
    [format "Setup margin %s: worst SS setup slack %.2f ps against +%.1f ps" \
        [expr {$margin_kept ? "kept" : "MISSED"}] [dict get $after setup_slow] $setup_margin] \
    "" \
    "Notes" \
    "- The port budgets of the constraints refer to a register near the mean clock" \
    "  arrival over the corners loaded, here SS and TT, where the tree stage had SS" \
    "  and FF, so the port paths' latencies can mix corners and differ from the stage's." \
    "- Wires are estimated from placement; routing will move every figure." \
    "- Hold is not repaired after the recovery, which may swap hold delay cells for" \
    "  faster buffers, and FF, where the stage repairs hold, is not loaded." \
    "- Power rests on the SRAM's typical view and is an estimate."]

set out [open $report_file w]
puts $out [join $report "\n"]
close $out
puts [join $report "\n"]

if {!$margin_kept} {
    fail [format "setup: worst slack at SS %.2f ps, under the margin of %.1f ps" \
        [dict get $after setup_slow] $setup_margin]
}
puts [format "RECOVER PASS %.2f mW to %.2f mW" [dict get $before total] [dict get $after total]]
