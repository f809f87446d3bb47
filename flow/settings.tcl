# ============================================================================
# settings.tcl : libraries, cell choice and parasitics of every layout stage
# ============================================================================

set kit    $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# ---------------------------------------------------------------- corners
# Placement is timed at the slow corner alone. From the clock tree on, a
# stage names its corners in timing_corners before it sources this file:
# setup is repaired at SS, hold at SS and FF. Each corner reads the LVT and
# SLVT cells as synthesized, the RVT buffers for the port driver of the
# constraints, and the SRAM's typical view, which is the only one it has.
if {![info exists timing_corners]} {
    set timing_corners {slow}
}
set corner_codes {slow SS typical TT fast FF}
define_corners {*}$timing_corners
foreach corner $timing_corners {
    set code [dict get $corner_codes $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                       SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $code]
        }
    }
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
}

# ---------------------------------------------------------------- cell choice
# As in synthesis, but the SDFH scan flops are allowed, since every
# flip-flop becomes one.
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDFL* SDFHx4_* ICG*
    DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL
}

# The LVT delay cells are freed from the bar on weak cells for hold repair,
# which needs about 30% fewer of them than of buffers.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ---------------------------------------------------------------- parasitics
# The kit's layer values, and the top two layers, which it leaves without
# resistance. The clock is estimated on M5, where the tree will run.
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- macros
# Space around each SRAM that holds no row.
set macro_keep_out 1.08

# ---------------------------------------------------------------- constraints
# Functional mode up to placement; the flow's own variant from the clock
# tree on. A constraint that names nothing stops the stage.
proc read_constraints {{file constraints/rroi_func.sdc}} {
    with_output_to_variable messages { read_sdc $file }
    puts -nonewline $messages
    if {[regexp {not found|does nothing} $messages]} {
        error "the constraints name objects that the design lacks"
    }
}

# ---------------------------------------------------------------- saving
proc save_stage {name} {
    write_db  $::layout/$name.odb
    write_def $::layout/$name.def
}

# ---------------------------------------------------------------- the L
# The die's corners in um, and its inner corner: the one vertex of the L
# that lies inside its bounding box.
proc l_outline {} {
    set block  [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set die    [$block getDieArea]
    set core   [$block getCoreArea]
    set shape  [dict create \
        right  [expr {[$die xMax] / $micron}] \
        top    [expr {[$die yMax] / $micron}] \
        margin [expr {([$core xMin] - [$die xMin]) / $micron}]]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x > [$die xMin] && $y > [$die yMin] && $x < [$die xMax] && $y < [$die yMax]} {
            dict set shape corner_x [expr {$x / $micron}]
            dict set shape corner_y [expr {$y / $micron}]
        }
    }
    return $shape
}
