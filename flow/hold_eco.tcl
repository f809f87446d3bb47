# ============================================================================
# hold_eco.tcl : delay cells on the thin hold ends of the routed layout
# ============================================================================
# Routing takes up to about 11 ps of hold from a path whose capture clock
# runs deep behind a clock gate, such as the first flip-flop of a scan
# chain after its scan_in buffer. The global route stage repaired hold to
# 10 ps on its own parasitics, and the extracted layout still ends such a
# path under 2 ps at FF. This stage times the routed, filled layout at FF
# on its extracted parasitics and puts delay cells in front of every end
# under the floor, then routes the touched nets again and fills anew.

read_db $::env(LAYOUT_DIR)/5_3_fill.odb
set timing_corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]
set eco_dir $::env(HOLD_ECO_DIR)
file mkdir $eco_dir $eco_dir/reports

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- extracted timing
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco_dir/routed.spef
read_spef -corner slow $eco_dir/routed.spef
read_spef -corner fast $eco_dir/routed.spef
set ::clock_tree_built 1
read_constraints constraints/rroi_flow.sdc

proc end_slack {pin kind corner} {
    set path [find_timing_paths -to $pin -path_delay $kind -corner $corner]
    if {![llength $path]} {
        return 1e6
    }
    return [get_property [lindex $path 0] slack]
}

# ---------------------------------------------------------------- thin ends
# Each class must keep 2 ps at FF; the floor adds 2 ps for the wires that
# this stage itself changes. An end takes delay cells only where its setup
# at SS keeps 40 ps after them.
set hold_floor    4.0
set setup_floor   40.0
set delay_cell    HB1xp67_ASAP7_75t_L
set most_per_end  3

set ends {}
set names {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $hold_floor] {
    set pin [get_property $path endpoint]
    if {[get_full_name $pin] in $names} continue
    lappend names [get_full_name $pin]
    lappend ends $pin
}
puts "Ends under $hold_floor ps at FF: [llength $ends]"

global_route -start_incremental

set added {}
set touched {}
set report [open $eco_dir/reports/5_4_hold_eco.rpt w]
puts $report [format "%-56s %9s %9s %9s %6s" end "hold FF" "setup SS" "after FF" cells]
foreach pin $ends {
    set end [get_full_name $pin]
    set before [end_slack $pin min fast]
    set setup  [end_slack $pin max slow]
    set count 0
    while {[end_slack $pin min fast] < $hold_floor && $count < $most_per_end} {
        if {[end_slack $pin max slow] < $setup_floor} break
        set name hold_eco_[llength $added]
        set buffer [insert_buffer -load_pins $pin -buffer_cell $delay_cell \
                        -buffer_name $name -net_name ${name}_net]
        set inst [$block findInst [get_full_name $buffer]]
        if {$inst eq "NULL"} {
            error "the delay cell [get_full_name $buffer] for $end is not in the layout"
        }
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched [$net getName]
            }
        }
        lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr count
    }
    puts $report [format "%-56s %9.1f %9.1f %9.1f %6d" $end $before $setup [end_slack $pin min fast] $count]
}
close $report
puts [exec cat $eco_dir/reports/5_4_hold_eco.rpt]
puts "Delay cells added: [llength $added]"

# ---------------------------------------------------------------- placement
# The fill gives way to the new cells, which are legalized with the rest
# held, and is placed again after routing.
remove_fillers
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- routing
set_routing_layers -signal M2-M7 -clock M4-M7
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
with_output_to_variable routing { global_route -end_incremental -verbose }
puts $routing
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $eco_dir/reports/5_4_route_drc.rpt \
    -verbose 1

set fillers {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The final stage reads this layout as the fill stage's.
set ::layout $eco_dir
save_stage 5_3_fill
