# ============================================================================
# spares.tcl : spare groups on a grid, after global placement
# ============================================================================

read_db $::env(SPARE_BASE_DIR)/3_1_global_place.odb
source [file join [file dirname [info script]] settings.tcl]

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::micron}]
}

# ---------------------------------------------------------------- group
# Each group is two rows of cells, side by side from its west edge. The
# lower row is listed first. Delay cells come in the shortest and the
# longest of the four that hold repair takes.
set group_rows {
    {dff0 SDFHx1 nand0 NAND2x1 nor0 NOR2x1 inv0 INVx1 aoi0 AOI22x1 xor0 XOR2x1 buf0 BUFx2 tielo TIELOx1}
    {dff1 SDFHx1 nand1 NAND2x1 nor1 NOR2x1 inv1 INVx1 oai0 OAI22x1 ao0 AO22x1 delay0 HB1xp67 delay1 HB4xp67 tiehi TIEHIx1}
}

# NOR2 and OAI22 inputs sit on the group's TIEHI, every other input on its
# TIELO, so that both tie nets have loads and every output holds still.
set on_high {nor0 nor1 oai0}

set row_widths {}
foreach cells $group_rows {
    set width 0
    foreach {kind cell} $cells {
        incr width [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]
    }
    lappend row_widths $width
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# ---------------------------------------------------------------- rows and obstacles
# Rows are kept by their y; the macros and their halos hold none, since the
# macro stage cut them there. Fixed cells (taps) are obstacles.
set site_width 0
set row_height 0
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
    set site_width [[$row getSite] getWidth]
    set row_height [$box dy]
}

set fixed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# Whether [left, right) lies inside one row at y and clear of fixed cells.
proc free_span {y left right} {
    global rows fixed
    if {![dict exists $rows $y]} { return 0 }
    set inside 0
    foreach segment [dict get $rows $y] {
        lassign $segment row_left row_right
        if {$left >= $row_left && $right <= $row_right} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $fixed $y]} {
        foreach span [dict get $fixed $y] {
            lassign $span fixed_left fixed_right
            if {$left < $fixed_right && $right > $fixed_left} { return 0 }
        }
    }
    return 1
}

proc claim_span {y left right} {
    global fixed
    dict lappend fixed $y [list $left $right]
}

# ---------------------------------------------------------------- grid
# The core's bounding box is cut into tiles of about 25 um. A tile that rows
# cover for 40% or more holds a group, at the centre of its rows.
set core        [$block getCoreArea]
set pitch       [expr {25.0 * $micron}]
set columns     [expr {max(1, round([$core dx] / $pitch))}]
set tile_rows   [expr {max(1, round([$core dy] / $pitch))}]
set tile_width  [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set least_cover 0.4

set targets {}
for {set j 0} {$j < $tile_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set tile_left   [expr {[$core xMin] + $i * $tile_width}]
        set tile_right  [expr {$tile_left + $tile_width}]
        set tile_bottom [expr {[$core yMin] + $j * $tile_height}]
        set tile_top    [expr {$tile_bottom + $tile_height}]
        set area 0.0
        set sum_x 0.0
        set sum_y 0.0
        dict for {y segments} $rows {
            if {$y < $tile_bottom || $y + $row_height > $tile_top} continue
            foreach segment $segments {
                lassign $segment row_left row_right
                set left  [expr {max($row_left, $tile_left)}]
                set right [expr {min($row_right, $tile_right)}]
                if {$right <= $left} continue
                set length [expr {$right - $left}]
                set area  [expr {$area + $length * $row_height}]
                set sum_x [expr {$sum_x + $length * ($left + $right) / 2.0}]
                set sum_y [expr {$sum_y + $length * ($y + $row_height)}]
            }
        }
        if {$area < $least_cover * $tile_width * $tile_height} continue
        lappend targets [list $i,$j [expr {round($sum_x / ($area / $row_height))}] \
                                    [expr {round($sum_y / ($area / $row_height))}]]
    }
}

# ---------------------------------------------------------------- group places
# The nearest place to a target where two neighbouring rows are free for the
# group's width, searched on the site grid outwards from the target.
set row_ys [lsort -integer [dict keys $rows]]
proc group_place {target_x target_y} {
    global row_ys row_height site_width group_width
    set best ""
    set best_distance 0
    set nearest [lsort -integer -index 1 [lmap y $row_ys { list $y [expr {abs($y + $row_height - $target_y)}] }]]
    foreach y [lmap entry $nearest { lindex $entry 0 }] {
        if {[lsearch -exact -integer $row_ys [expr {$y + $row_height}]] < 0} continue
        set dy [expr {abs($y + $row_height - $target_y)}]
        if {$best ne "" && $dy >= $best_distance} continue
        foreach segment [dict get $::rows $y] {
            lassign $segment row_left row_right orient origin_x
            set first [expr {$origin_x + round(($target_x - $group_width / 2 - $origin_x) / double($site_width)) * $site_width}]
            for {set step 0} {$step < 400} {incr step} {
                set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
                set left  [expr {$first + $shift}]
                set right [expr {$left + $group_width}]
                set distance [expr {hypot($left + $group_width / 2 - $target_x, $dy)}]
                if {$best ne "" && $distance >= $best_distance} continue
                if {[free_span $y $left $right] && [free_span [expr {$y + $row_height}] $left $right]} {
                    set best [list $left $y]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# ---------------------------------------------------------------- clocks
# The two groups nearest the ring station's registers take ring_clk.
proc clock_root {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm CLK] getNet]
            }
        }
        set net $next
    }
    return ""
}

set ring_x 0.0
set ring_y 0.0
set ring_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_root [[$inst findITerm CLK] getNet]] ne "ring_clk"} continue
    lassign [$inst getLocation] x y
    set ring_x [expr {$ring_x + $x}]
    set ring_y [expr {$ring_y + $y}]
    incr ring_count
}
if {!$ring_count} {
    error "no register on ring_clk"
}
set ring_x [expr {$ring_x / $ring_count}]
set ring_y [expr {$ring_y / $ring_count}]

# ---------------------------------------------------------------- reach
# The strips of rows between and above the SRAMs lie farther than the reach
# from every tile's group. Points along every other row, 2 um apart, stand
# for the rows. While some lie out of reach, a group is added at the point
# that reaches the most of them, a greedy cover.
set reach [expr {18.0 * $micron}]
set points {}
set step [expr {2 * $micron}]
foreach y [lsort -integer [dict keys $rows]] {
    if {($y / $row_height) % 2} continue
    foreach segment [dict get $rows $y] {
        lassign $segment row_left row_right
        for {set x $row_left} {$x <= $row_right} {incr x $step} {
            lappend points [list $x [expr {$y + $row_height / 2}]]
        }
    }
}

proc out_of_reach {points centre_x centre_y} {
    set limit [expr {$::reach * $::reach}]
    return [lmap point $points {
        lassign $point x y
        if {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2 <= $limit} continue
        set point
    }]
}

proc add_group {name target_x target_y} {
    global places outside group_width row_height
    set place [group_place $target_x $target_y]
    if {$place eq ""} {
        error "no free place for the group of $name"
    }
    lassign $place left y
    claim_span $y $left [expr {$left + $group_width}]
    claim_span [expr {$y + $row_height}] $left [expr {$left + $group_width}]
    set centre_x [expr {$left + $group_width / 2}]
    set centre_y [expr {$y + $row_height}]
    lappend places [list $name $left $y $centre_x $centre_y]
    set outside [out_of_reach $outside $centre_x $centre_y]
}

set places {}
set outside $points
foreach target $targets {
    add_group {*}$target
}
set tile_groups [llength $places]
set limit [expr {$reach * $reach}]
while {[llength $outside]} {
    if {[llength $places] >= 2 * $tile_groups} {
        error "[llength $outside] row points out of reach after [llength $places] groups"
    }
    set best ""
    set best_count 0
    set stride [expr {max(1, [llength $outside] / 400)}]
    for {set index 0} {$index < [llength $outside]} {incr index $stride} {
        lassign [lindex $outside $index] candidate_x candidate_y
        set count 0
        foreach point $outside {
            lassign $point x y
            if {($x - $candidate_x) ** 2 + ($y - $candidate_y) ** 2 <= $limit} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best [list $candidate_x $candidate_y]
            set best_count $count
        }
    }
    set before [llength $outside]
    add_group reach {*}$best
    if {[llength $outside] == $before} {
        error "the group added at [lmap value $best { um $value }] reaches no row point"
    }
}

# The farthest row point from its nearest group, for the log.
set farthest 0.0
foreach point $points {
    lassign $point x y
    set nearest 1e12
    foreach place $places {
        lassign $place name left bottom centre_x centre_y
        set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
puts [format "Spare reach: every row within %.1f um of a group centre" [um $farthest]]

set places [lmap place $places {
    lassign $place name left y centre_x centre_y
    list $name $left $y [expr {hypot($centre_x - $ring_x, $centre_y - $ring_y)}]
}]
set ring_groups [lrange [lsort -real -index 3 $places] 0 1]

# ---------------------------------------------------------------- cells and ties
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $layout/spare_groups.txt w]
puts $report [format "%-5s %-6s %9s %9s  %s" group place x_um y_um clock]

set group 0
set spare_area 0.0
foreach place $places {
    lassign $place tile left y
    set name [format "spare_g%02d" $group]
    set clock [expr {$place in $ring_groups ? "ring_clk" : "clk"}]
    set clock_net [[$block findBTerm $clock] getNet]
    set low  [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]

    set row_y $y
    set made {}
    foreach cells $group_rows {
        set orient [lindex [lindex [dict get $rows $row_y] 0] 2]
        set x $left
        foreach {kind cell} $cells {
            set master [$db findMaster ${cell}_ASAP7_75t_L]
            set inst [odb::dbInst_create $block $master ${name}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus LOCKED
            set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr x [$master getWidth]
            lappend made $kind $inst
        }
        incr row_y $row_height
    }

    # The scan input stays open for the stitch, and the output for it and
    # for a later fix.
    dict for {kind inst} $made {
        if {$kind eq "tielo"} {
            [$inst findITerm L] connect $low
        } elseif {$kind eq "tiehi"} {
            [$inst findITerm H] connect $high
        } elseif {[string match dff* $kind]} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm D] connect $low
        } else {
            set tie [expr {$kind in $on_high ? $high : $low}]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                    $iterm connect $tie
                }
            }
        }
    }

    # Repair and resizing leave the spares alone. The flip-flops are left
    # open to them, since the stitch, the tree and hold repair must connect
    # their scan and clock pins.
    dict for {kind inst} $made {
        if {![string match dff* $kind]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    puts $report [format "%-5s %-6s %9.3f %9.3f  %s" [format %02d $group] $tile [um $left] [um $y] $clock]
    incr group
}
close $report
global_connect

# ---------------------------------------------------------------- start figure
# The floorplan's starting utilization with the spares' area added, in the
# floorplan's own words, so that the floorplan check bounds it.
set in [open $::env(SPARE_BASE_DIR)/2_1_floorplan.log]
set text [read $in]
close $in
if {![regexp -line {^L core: ([\d.]+) um2, cells ([\d.]+) um2, macros ([\d.]+) um2} $text -> core_area cell_area macro_area]} {
    error "no start figure in the floorplan log"
}
puts [format "Spare groups: %d (%d on tiles of %.2f x %.2f um, %d for reach), %d cells, %.1f um2" \
          $group $tile_groups [um $tile_width] [um $tile_height] [expr {$group - $tile_groups}] \
          [expr {$group * 17}] $spare_area]
puts [format "Ring clock groups: %s" [join [lmap place $ring_groups { format %02d [lsearch -exact $places $place] }]]]
puts [format "L core: %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%% (spares %.1f um2 of the cells)" \
          $core_area [expr {$cell_area + $spare_area}] $macro_area \
          [expr {100 * ($cell_area + $spare_area + $macro_area) / $core_area}] $spare_area]

save_stage 3_1_global_place
