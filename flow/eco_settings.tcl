# ============================================================================
# eco_settings.tcl : settings of the release 1.1 ECO stages
# ============================================================================
# Kept apart from settings.tcl so that release 1.0's stages and their
# checksums stay as they were released.

# ---------------------------------------------------------------- names
# New gates and nets carry the derivation's prefix, and the fill that the
# ECO puts back its own, so that sign-off's frozen table can except them.
set eco_prefix      eco_
set eco_fill_prefix ECOFILL_

# ---------------------------------------------------------------- placement
# Fill is removed from the target row of each new gate over the gate's width
# and this many sites on each side, which leaves the legalizer a choice of
# places without opening a wide gap.
set eco_spare_sites 6

# Hold is mended on a changed register input by delay cells, at most this
# many on one pin, with this margin over the estimated routes.
set eco_hold_cell   HB4xp67_ASAP7_75t_L
set eco_hold_cells  6
set eco_hold_margin 10.0

# ---------------------------------------------------------------- fill
# The cells that fill.tcl places, in the same order.
set eco_fill_masters {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend eco_fill_masters ${cell}_ASAP7_75t_$vt
    }
}

# ---------------------------------------------------------------- routing
# As the release 1.0 routing stages set them.
proc eco_routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4 0.25
    set_global_routing_layer_adjustment M5-M7 0.15
}
