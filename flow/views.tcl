# ============================================================================
# views.tcl : timing view of one corner and the abstract
# ============================================================================

read_db $::env(FINAL_DIR)/rroi.odb
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] settings.tcl]
set views  $::env(VIEWS_DIR)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- timing view
# One corner per session: with several loaded, each view would take the
# slow corner's clock-to-output. The constraints give the ports no driver.
set spef $::env(FINAL_DIR)/rroi.spef
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/rroi_views.sdc
read_spef $spef

set code [string tolower [dict get $corner_codes $corner]]
write_timing_model -library_name rroi_$code -cell_name rroi $views/rroi_$code.lib
# ---------------------------------------------------------------- abstract
# The abstract covers the die's bounding box and blocks the notch on every
# layer, as if it were part of the block. Its obstructions are cut back to
# the L, so that the block that the NMS engine places in the notch finds it
# free, and an OVERLAP obstruction states the L itself: the lower leg
# across the full width and the left leg up to the top. OVERLAP comes last,
# because a reader whose technology lacks that layer drops the rest of the
# obstructions after it (the kit's technology LEF has it commented out).
# A layer whose shapes all lay in the notch is left out. The abstract is
# written in the slow corner's session alone.
proc clip_to_l {x0 y0 x1 y1 legs} {
    set pieces {}
    foreach leg $legs {
        lassign $leg left bottom right top
        set a [expr {max($x0, $left)}]
        set b [expr {max($y0, $bottom)}]
        set c [expr {min($x1, $right)}]
        set d [expr {min($y1, $top)}]
        if {$c > $a && $d > $b} {
            lappend pieces [list $a $b $c $d]
        }
    }
    return $pieces
}

if {$corner eq "slow"} {
    write_abstract_lef $views/rroi.lef
    set shape [l_outline]
    dict with shape {}
    set legs [list [list 0 0 $right $corner_y] [list 0 $corner_y $corner_x $top]]

    set file [open $views/rroi.lef]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set inside 0
    set layer ""
    foreach line $lines {
        if {[regexp {^  OBS$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^  END$} $line]} {
            lappend kept "    LAYER OVERLAP ;"
            foreach leg $legs {
                lappend kept [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$leg]
            }
            set inside 0
        } elseif {$inside && [regexp {^\s*LAYER } $line]} {
            set layer $line
            continue
        } elseif {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            foreach piece [clip_to_l $x0 $y0 $x1 $y1 $legs] {
                if {$layer ne ""} {
                    lappend kept $layer
                    set layer ""
                }
                lappend kept [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
            }
            continue
        }
        lappend kept $line
    }
    set file [open $views/rroi.lef w]
    puts -nonewline $file [join $kept \n]
    close $file
}
