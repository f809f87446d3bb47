# ============================================================================
# eco.tcl : read-channel ECO on the routed release 1.0 layout
# ============================================================================

set start $::env(ECO_START)
read_db $start/rroi.odb
set timing_corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set ::clock_tree_built 1
read_constraints constraints/rroi_flow.sdc
read_spef -corner slow $start/rroi_ss.spef
read_spef -corner fast $start/rroi_ff.spef

set block   [ord::get_db_block]
set db      [ord::get_db]
set micron  [expr {double([$block getDbUnitsPerMicron])}]
set final   $::env(FINAL_DIR)
set reports $layout/reports
file mkdir $reports $final

proc save_step {name} {
    write_db $::layout/$name.odb
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "the edit names the instance $name, which the layout lacks"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "the edit names the net $name, which the layout lacks"
    }
    return $net
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# The global router follows every edit from here on, so that only the
# nets it touches are routed again.
eco_routing_layers
global_route -start_incremental

# ============================================================================
# Edit
# ============================================================================
# The edit comes from the netlist of the patched RTL (eco_derive.py). Nets
# whose pins change lose their wires before they are routed again.

set touched {}
set added   {}
set edit [open $::env(ECO_EDIT)]
while {[gets $edit line] >= 0} {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        cell {
            lassign [lrange $words 1 2] name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no cell $master_name in the libraries"
            }
            lappend added [odb::dbInst_create $block $master $name]
        }
        connect {
            lassign [lrange $words 1 3] name pin net_name
            set net [find_net $net_name]
            [find_pin [find_inst $name] $pin] connect $net
            lappend touched $net_name
        }
        rewire {
            lassign [lrange $words 1 3] name pin net_name
            set iterm [find_pin [find_inst $name] $pin]
            lappend touched [[$iterm getNet] getName] $net_name
            $iterm disconnect
            $iterm connect [find_net $net_name]
        }
        remove {
            set inst [find_inst [lindex $words 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend touched [$net getName]
                }
            }
            odb::dbInst_destroy $inst
        }
        "" {}
        default {
            error "unknown edit line: $line"
        }
    }
}
close $edit

# Nets that the removed gates leave without pins go too.
set touched [lsort -unique $touched]
set kept {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    } else {
        lappend kept $name
    }
}
set touched $kept
global_connect
puts "ECO edit: [llength $added] cells added, [llength $touched] nets touched"
save_step 7_1_eco_edit

# ============================================================================
# Placement
# ============================================================================
# Each new gate goes to the mean place of the placed pins on its nets, and
# the fill in its row is removed over its width and a few sites on each
# side. Every other cell is locked while the new ones are legalized.

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc is_fill {inst} {
    return [expr {[lsearch -exact $::eco_fill_masters [[$inst getMaster] getName]] >= 0}]
}

proc mean_place {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || ![$owner isPlaced]} {
                continue
            }
            lassign [$other getAvgXY] found x y
            if {!$found} {
                lassign [$owner getLocation] x y
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc nearest_row {y} {
    set best {}
    set distance {}
    foreach entry $::rows {
        set gap [expr {abs([lindex $entry 0] - $y)}]
        if {$distance eq {} || $gap < $distance} {
            set distance $gap
            set best [lindex $entry 1]
        }
    }
    return $best
}

# Fill cells by row, read once.
set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        set bounds [$inst getBBox]
        dict lappend fill_by_row [$bounds yMin] [list [$inst getName] [$bounds xMin] [$bounds xMax]]
    }
}

proc clear_fill {row x_low x_high} {
    set y [lindex [$row getOrigin] 1]
    set removed {}
    if {![dict exists $::fill_by_row $y]} {
        return $removed
    }
    set left {}
    foreach entry [dict get $::fill_by_row $y] {
        lassign $entry name x_min x_max
        if {$x_max <= $x_low || $x_min >= $x_high} {
            lappend left $entry
            continue
        }
        set inst [$::block findInst $name]
        lappend removed $name [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
    }
    dict set ::fill_by_row $y $left
    return $removed
}

# Gates with placed neighbours first, then those that only reach other
# new gates, once those have a place.
proc place_new {cells} {
    set pending $cells
    set removed {}
    for {set round 0} {[llength $pending] > 0 && $round < 4} {incr round} {
        set waiting {}
        foreach inst $pending {
            set target [mean_place $inst]
            if {$target eq {}} {
                lappend waiting $inst
                continue
            }
            lassign $target x y
            set row   [nearest_row $y]
            set width [[$inst getMaster] getWidth]
            set x     [expr {($x / $::site_width) * $::site_width}]
            set spare [expr {$::eco_spare_sites * $::site_width}]
            lappend removed {*}[clear_fill $row [expr {$x - $spare}] [expr {$x + $width + $spare}]]
            $inst setLocation $x [lindex [$row getOrigin] 1]
            $inst setPlacementStatus PLACED
        }
        set pending $waiting
    }
    if {[llength $pending] > 0} {
        error "[llength $pending] new cells have no placed neighbour"
    }
    return $removed
}

proc legalize_new {cells} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $cells $inst] >= 0 || ![$inst isPlaced]} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            lappend held $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    foreach inst $cells {
        lassign [$inst getLocation] x y
        puts [format "ECO place: %-24s %-24s at (%.3f, %.3f)" [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / $::micron}] [expr {$y / $::micron}]]
    }
}

set removed_fill [place_new $added]
legalize_new $added
check_placement
save_step 7_2_eco_place

# ============================================================================
# Hold and setup of the changed register inputs
# ============================================================================
# Only the registers that the edit rewired are judged here: all other paths
# keep their routed wires and were signed off. Where hold is short, delay
# cells go in front of the register input, each placed as the gates above.

set rewired {}
set edit [open $::env(ECO_EDIT)]
while {[gets $edit line] >= 0} {
    set words [split [string trim $line]]
    if {[lindex $words 0] eq "rewire"} {
        lappend rewired "[lindex $words 1]/[lindex $words 2]"
    }
}
close $edit

# Register names hold brackets, which a pattern would take for a range.
proc pin_object {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc endpoint_slack {pin kind corner} {
    set path [find_timing_paths -to [pin_object $pin] -path_delay $kind -corner $corner]
    if {$path eq {}} {
        error "no timed path ends at $pin"
    }
    return [get_property $path slack]
}

set delays 0
set slack_report [open $reports/7_3_eco_endpoints.rpt w]
foreach pin $rewired {
    estimate_parasitics -placement
    for {set count 0} {$count <= $eco_hold_cells} {incr count} {
        set hold [expr {min([endpoint_slack $pin min slow], [endpoint_slack $pin min fast])}]
        if {$hold >= $eco_hold_margin} {
            break
        }
        if {$count == $eco_hold_cells} {
            error "hold at $pin is $hold ps after $count delay cells"
        }
        incr delays
        set buffer [insert_buffer -load_pins [pin_object $pin] -buffer_cell $eco_hold_cell \
            -buffer_name ${eco_prefix}hold$delays -net_name ${eco_prefix}hold_net$delays]
        set inst [find_inst [get_full_name $buffer]]
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched [$net getName]
            }
        }
        lappend removed_fill {*}[place_new [list $inst]]
        legalize_new [list $inst]
        estimate_parasitics -placement
    }
    set setup [endpoint_slack $pin max slow]
    set hold_slow [endpoint_slack $pin min slow]
    set hold_fast [endpoint_slack $pin min fast]
    puts $slack_report [format "%-48s setup %7.1f ps   hold SS %7.1f ps   hold FF %7.1f ps" \
        $pin $setup $hold_slow $hold_fast]
}
close $slack_report
puts [exec cat $reports/7_3_eco_endpoints.rpt]
check_placement
save_step 7_3_eco_hold

# ============================================================================
# Routing
# ============================================================================
# The touched nets lose their wires, the global router routes them again,
# and the detailed router works from what is left of the others.

set touched [lsort -unique $touched]
foreach name $touched {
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
    -output_drc $reports/7_4_eco_route_drc.rpt \
    -verbose 1
save_step 7_4_eco_route

# ============================================================================
# Fill
# ============================================================================

filler_placement -prefix $eco_fill_prefix $eco_fill_masters
global_connect
check_placement -verbose
save_step 7_5_eco_fill

# ---------------------------------------------------------------- record
# The cells added and the fill taken out, for the frozen table's reasons.
set record [open $reports/7_5_eco_cells.rpt w]
puts $record "cells added [llength $added]"
foreach inst $added {
    puts $record [format "  %-24s %s" [$inst getName] [[$inst getMaster] getName]]
}
puts $record "fill removed [expr {[llength $removed_fill] / 2}]"
foreach {name master} $removed_fill {
    puts $record [format "  %-24s %s" $name $master]
}
puts $record "nets touched [llength $touched]"
foreach name $touched {
    puts $record "  $name"
}
close $record

# ============================================================================
# Final views
# ============================================================================
# As final.tcl writes release 1.0's: layout before extraction, then one
# parasitics file for each corner.

write_db  $final/rroi.odb
write_def $final/rroi.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $final/rroi.v
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final/rroi.spef
foreach {code model} {ss 0 ff 0} {
    define_process_corner -ext_model_index $model $code
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $final/rroi_$code.spef
}
