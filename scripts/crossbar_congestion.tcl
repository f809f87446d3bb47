# ============================================================================
# crossbar_congestion.tcl : global-route usage over the crossbar's region
# ============================================================================
# Run in a layout session on a database saved after global routing, with
# CONGESTION_DB and CONGESTION_REPORT set. The global router keeps its
# guides in the database: each guide box adds one track of demand to every
# routing cell (gcell) it covers on its layer. A gcell's capacity on a
# layer is the number of that layer's tracks that cross it in the layer's
# direction. The region is the box that holds the middle 90% of the
# crossbar's cells in x and in y. The report gives, for M2 to M7, the
# demand over the capacity in that region and the share of its gcells that
# are used above 80%; it fails where the database has no guides or the
# crossbar no cells.

read_db $::env(CONGESTION_DB)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------- region
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match {u_datapath.u_crossbar.*} [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
if {[llength $xs] < 100} {
    error "only [llength $xs] crossbar cells found"
}
proc share_of {values share} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}
set x0 [share_of $xs 0.05]
set x1 [share_of $xs 0.95]
set y0 [share_of $ys 0.05]
set y1 [share_of $ys 0.95]

# ---------------------------------------------------------------- gcells
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "no gcell grid: the database was not saved after global routing" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
set col0 [expr {($x0 - $origin_x) / $step_x}]
set col1 [expr {($x1 - $origin_x) / $step_x}]
set row0 [expr {($y0 - $origin_y) / $step_y}]
set row1 [expr {($y1 - $origin_y) / $step_y}]

set layers {M2 M3 M4 M5 M6 M7}
foreach name $layers {
    set layer [$tech findLayer $name]
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set capacity($name) [expr {$step_y / $pitch}]
    } else {
        set capacity($name) [expr {$step_x / $pitch}]
    }
}

# ---------------------------------------------------------------- demand
array set demand {}
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {$name ni $layers} continue
        incr guides
        set box [$guide getBox]
        set c0 [expr {max($col0, ([$box xMin] - $origin_x) / $step_x)}]
        set c1 [expr {min($col1, ([$box xMax] - 1 - $origin_x) / $step_x)}]
        set r0 [expr {max($row0, ([$box yMin] - $origin_y) / $step_y)}]
        set r1 [expr {min($row1, ([$box yMax] - 1 - $origin_y) / $step_y)}]
        for {set c $c0} {$c <= $c1} {incr c} {
            for {set r $r0} {$r <= $r1} {incr r} {
                incr demand($name,$c,$r)
            }
        }
    }
}
if {$guides == 0} { error "no global-route guides in $::env(CONGESTION_DB)" }

# ---------------------------------------------------------------- report
set report [open $::env(CONGESTION_REPORT) w]
set cells [expr {($col1 - $col0 + 1) * ($row1 - $row0 + 1)}]
puts $report [format "crossbar region (%.1f, %.1f) to (%.1f, %.1f) um, %d gcells of %.2f x %.2f um" \
    [expr {$x0 / $micron}] [expr {$y0 / $micron}] [expr {$x1 / $micron}] [expr {$y1 / $micron}] \
    $cells [expr {$step_x / $micron}] [expr {$step_y / $micron}]]
puts $report [format "%-6s %10s %10s %8s %12s" layer demand capacity usage "over 80%"]
set all_demand 0
set all_capacity 0
foreach name $layers {
    set total 0
    set hot 0
    for {set c $col0} {$c <= $col1} {incr c} {
        for {set r $row0} {$r <= $row1} {incr r} {
            set used [expr {[info exists demand($name,$c,$r)] ? $demand($name,$c,$r) : 0}]
            incr total $used
            if {$used > 0.8 * $capacity($name)} { incr hot }
        }
    }
    set room [expr {$capacity($name) * $cells}]
    set all_demand [expr {$all_demand + $total}]
    set all_capacity [expr {$all_capacity + $room}]
    puts $report [format "%-6s %10d %10d %7.1f%% %11.1f%%" $name $total $room \
        [expr {100.0 * $total / $room}] [expr {100.0 * $hot / $cells}]]
}
puts $report [format "%-6s %10d %10d %7.1f%%" all $all_demand $all_capacity [expr {100.0 * $all_demand / $all_capacity}]]
close $report
puts [exec cat $::env(CONGESTION_REPORT)]
