# ============================================================================
# views.tcl : timing view of one corner and the abstract
# ============================================================================

read_db $::env(FINAL_DIR)/rroi.odb
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] settings.tcl]
set views [file normalize $::env(VIEWS_DIR)]
set code  [string tolower [dict get $corner_codes $corner]]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------- timing view
# One corner per session: with several loaded, each view would take the
# slow corner's clock-to-output. The constraints give the ports no driver.
# The parasitics are read before the constraints, so that the port budgets
# find the routed clock arrival, and again after them for the port loads.
set spef $::env(FINAL_DIR)/rroi_$code.spef
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/rroi_views.sdc
read_spef $spef
write_timing_model -library_name rroi_$code -cell_name rroi $views/rroi_$code.lib

# ---------------------------------------------------------------- abstract
# The kit's technology LEF has no OVERLAP layer, so the L is stated by the
# obstructions alone: each routing layer from M1 to M9 is blocked over the L
# and nowhere else, and the notch is free on every layer for the NMS block.
# SIZE stays the bounding rectangle, which a placer reserves whole. Each pin
# shape is cut out of its layer's obstruction with one spacing of clearance,
# so that the chip's router reaches it. Implant, well and Pad layers carry
# no obstruction, because the NPU's Pad straps run over the block. The
# abstract is written in the slow corner's session alone.

# y intervals of [low, high] that no cut covers
proc uncovered {low high cuts} {
    set free {}
    set from $low
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut bottom top
        if {$top <= $from} continue
        if {$bottom >= $high} break
        if {$bottom > $from} {
            lappend free [list $from $bottom]
        }
        set from [expr {max($from, $top)}]
    }
    if {$from < $high} {
        lappend free [list $from $high]
    }
    return $free
}

# Rectangles that cover the L less the cuts, built in vertical slabs, with
# neighbouring slabs of the same intervals merged.
proc l_cover {width height corner_x corner_y cuts} {
    set edges [list 0 $corner_x $width]
    foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        lappend edges [expr {max(0, min($width, $x0))}] [expr {max(0, min($width, $x1))}]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set open {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set left  [lindex $edges $i]
        set right [lindex $edges $i+1]
        set top   [expr {$left < $corner_x ? $height : $corner_y}]
        set spans {}
        foreach cut $cuts {
            lassign $cut x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set free [uncovered 0 $top $spans]
        if {[dict exists $open intervals] && [dict get $open intervals] eq $free} {
            dict set open right $right
            continue
        }
        if {[dict exists $open intervals]} {
            foreach span [dict get $open intervals] {
                lappend rects [list [dict get $open left] [lindex $span 0] [dict get $open right] [lindex $span 1]]
            }
        }
        set open [dict create left $left right $right intervals $free]
    }
    foreach span [dict get $open intervals] {
        lappend rects [list [dict get $open left] [lindex $span 0] [dict get $open right] [lindex $span 1]]
    }
    return $rects
}

if {$corner eq "slow"} {
    set micron [$block getDbUnitsPerMicron]
    set shape  [l_outline]
    set width    [expr {round([dict get $shape right] * $micron)}]
    set height   [expr {round([dict get $shape top] * $micron)}]
    set corner_x [expr {round([dict get $shape corner_x] * $micron)}]
    set corner_y [expr {round([dict get $shape corner_y] * $micron)}]

    # Pin shapes grown by their layer's clearance
    set top_level [[$tech findLayer M9] getRoutingLevel]
    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
            dict set layers [$layer getName] [expr {max([$layer getSpacing], [$layer getWidth])}]
        }
    }
    set cuts {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set name [[$box getTechLayer] getName]
                if {![dict exists $layers $name]} continue
                set clearance [dict get $layers $name]
                dict lappend cuts $name [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                                              [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
            }
        }
    }

    set obstruction [list "  OBS"]
    foreach name [dict keys $layers] {
        set layer_cuts {}
        if {[dict exists $cuts $name]} {
            set layer_cuts [dict get $cuts $name]
        }
        lappend obstruction "    LAYER $name ;"
        foreach rect [l_cover $width $height $corner_x $corner_y $layer_cuts] {
            lappend obstruction [format "      RECT %.3f %.3f %.3f %.3f ;" \
                {*}[lmap value $rect {expr {double($value) / $micron}}]]
        }
    }
    lappend obstruction "  END"

    # The writer's own obstructions are replaced by the L cover.
    set abstract $views/rroi_abstract.lef
    write_abstract_lef $abstract
    set file [open $abstract]
    set lines [split [read $file] \n]
    close $file
    file delete $abstract

    set kept {}
    set inside 0
    set replaced 0
    foreach line $lines {
        if {[regexp {^  OBS\s*$} $line]} {
            set inside 1
            set replaced 1
            lappend kept {*}$obstruction
        } elseif {$inside} {
            if {[regexp {^  END\s*$} $line]} {
                set inside 0
            }
        } else {
            lappend kept $line
        }
    }
    if {!$replaced} {
        error "the abstract has no obstruction section to replace"
    }
    set file [open $views/rroi.lef w]
    puts -nonewline $file [join $kept \n]
    close $file
    puts "abstract: [llength $obstruction] lines of obstruction on [dict size $layers] layers"
}
