# ============================================================================
# floorplan.tcl : L-shaped die, rows, tracks and the closed notch
# ============================================================================

set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
source [file join [file dirname [info script]] settings.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design rroi
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- area to hold
# Flip-flops are counted at the size of their scan twin, because the swap
# follows the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavour]} {
        set master [$db findMaster SDFHx${size}_$flavour]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ---------------------------------------------------------------- outline
# The die's bounding box is 1.4 times as wide as tall, and its upper right
# quarter is the notch that the NMS block takes. The core lies one margin
# inside every edge of the L, the notch's edges included. The outline was
# sized at the RTL freeze (commit 3521602), when the cells and banks filled
# 46% of the L core, and is kept at that size since: 4569 sites by 650 rows,
# of which the left leg is 2265 sites wide and the lower leg 321 rows high.
set site_width  0.054
set row_height  0.270
set margin      1.08
set core_sites  4569
set leg_sites   2265
set core_rows   650
set low_rows    321

set core_width  [expr {$core_sites * $site_width}]
set leg_width   [expr {$leg_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set low_height  [expr {$low_rows * $row_height}]

set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set corner_x    [expr {$leg_width + 2 * $margin}]
set corner_y    [expr {$low_height + 2 * $margin}]

set die_outline [list 0 0  $die_width 0  $die_width $corner_y  $corner_x $corner_y \
                      $corner_x $die_height  0 $die_height]
set core_right  [expr {$die_width - $margin}]
set core_top    [expr {$die_height - $margin}]
set core_x      [expr {$corner_x - $margin}]
set core_y      [expr {$corner_y - $margin}]
set core_outline [list $margin $margin  $core_right $margin  $core_right $core_y \
                       $core_x $core_y  $core_x $core_top  $margin $core_top]

initialize_floorplan -site asap7sc7p5t -die_area $die_outline -core_area $core_outline

set core_l_area [expr {$core_width * $low_height + $leg_width * ($core_height - $low_height)}]
puts [format "L outline: die %.3f x %.3f um, inner corner at (%.3f, %.3f)" \
          $die_width $die_height $corner_x $corner_y]
puts [format "L core: %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
          $core_l_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_l_area}]]

# ---------------------------------------------------------------- tracks
source [file join [file dirname [info script]] tracks.tcl]

# ---------------------------------------------------------------- notch
# The notch stays empty for the NMS block: no row may reach into it, and
# hard placement and routing blockages cover it on every layer.
set notch [list [expr {round($corner_x * $micron)}] [expr {round($corner_y * $micron)}] \
                [expr {round($die_width * $micron)}] [expr {round($die_height * $micron)}]]
lassign $notch notch_left notch_bottom notch_right notch_top

set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_left && [$box yMax] > $notch_bottom} {
        set name    [$row getName]
        set site    [$row getSite]
        set origin  [$row getOrigin]
        set orient  [$row getOrient]
        set spacing [$row getSpacing]
        set sites   [expr {($notch_left - round($margin * $micron) - [$box xMin]) / $spacing}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
        incr cut
    }
}
puts "Rows cut at the notch: $cut"

odb::dbBlockage_create $block {*}$notch

# The routing blockage stands 0.5 um off the notch's edges, so that the
# pins on those edges keep their spacing to it.
set clearance [expr {round(0.5 * $micron)}]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [string match M* [$layer getName]]} {
        odb::dbObstruction_create $block $layer [expr {$notch_left + $clearance}] \
            [expr {$notch_bottom + $clearance}] $notch_right $notch_top
    }
}

save_stage 2_1_floorplan
