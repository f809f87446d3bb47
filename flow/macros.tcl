# ============================================================================
# macros.tcl : feature banks along the two legs of the L
# ============================================================================

read_db $::env(LAYOUT_DIR)/2_1_floorplan.odb
source [file join [file dirname [info script]] settings.tcl]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- the L
set shape [l_outline]
set corner_x [dict get $shape corner_x]
set corner_y [dict get $shape corner_y]
set margin   [dict get $shape margin]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top    [expr {[$core yMax] / double($micron)}]

# ---------------------------------------------------------------- banks by index
# Bank n is the SRAM under g_bank[n] of the datapath.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> index]} {
            error "no bank index in [$inst getName]"
        }
        lappend banks [list $index $inst]
    }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
    error "expected 8 feature banks, found [llength $banks]"
}
set master      [[lindex $banks 0 1] getMaster]
set bank_width  [expr {[$master getWidth] / double($micron)}]
set bank_height [expr {[$master getHeight] / double($micron)}]

# ---------------------------------------------------------------- placement
# Banks 0 to 3 stand in a row across the top of the left leg and banks 4 to 7
# in a row along the bottom of the lower leg, east of the inner corner, so
# that the crossbar and lanes have the region around the corner between them.
# The SRAM's pins are all on its west edge, so the upper row is mirrored to
# turn them east and both rows face the inner corner. The keep-out is the
# space left free of rows around each bank; the channel between banks takes
# the hold buffers of their pins.
set keep_out $macro_keep_out
set channel  10.8

# The SRAM pins stand 0.288 um apart, so a bank whose origin is a multiple
# of 2.16 um in y has every pin on an M4 track and its edges on row lines.
proc on_grid {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

set x [on_grid [expr {$core_left + $keep_out}] 0.054]
set y [on_grid [expr {$core_top - $keep_out - $bank_height}] 2.16]
foreach entry [lrange $banks 0 3] {
    place_macro -macro_name [[lindex $entry 1] getName] -location [list $x $y] -orientation MY -exact
    set x [on_grid [expr {$x + $bank_width + $channel}] 0.054]
}

set x [on_grid [expr {$corner_x + $channel}] 0.054]
set y [expr {ceil(($core_bottom + $keep_out) / 2.16 - 1e-6) * 2.16}]
foreach entry [lrange $banks 4 7] {
    place_macro -macro_name [[lindex $entry 1] getName] -location [list $x $y] -orientation R0 -exact
    set x [on_grid [expr {$x + $bank_width + $channel}] 0.054]
}

foreach entry $banks {
    set inst [lindex $entry 1]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "bank %d  %-40s %-3s (%8.3f %8.3f) (%8.3f %8.3f)" [lindex $entry 0] [$inst getName] \
              [$inst getOrient] [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
              [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    set in_left_leg  [expr {[$box xMax] <= ($corner_x - $margin) * $micron}]
    set in_lower_leg [expr {[$box yMax] <= ($corner_y - $margin) * $micron}]
    if {!$in_left_leg && !$in_lower_leg} {
        error "bank [lindex $entry 0] reaches into the notch"
    }
}

# ---------------------------------------------------------------- keep-outs
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out

save_stage 2_2_macros
