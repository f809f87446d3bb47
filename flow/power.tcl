# ============================================================================
# power.tcl : well taps and the VDD and VSS grid
# ============================================================================

read_db $::env(LAYOUT_DIR)/2_3_pins.odb
source [file join [file dirname [info script]] settings.tcl]

# ---------------------------------------------------------------- well taps
# A tap every 25 um in each row, rows alternating, keeps every cell well
# within the kit's 30 um of a tap in both wells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_keep_out -halo_width_y $macro_keep_out

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1 and M2 along the rows, straps on M5 and M6 every 10.8 um,
# straps on M7 under those of M9, and the mesh on M8 and M9 that the NPU's
# bumps feed, which is the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.000 -pitch 10.8 -offset 4.6

# The NPU's bumps stand on a 50 um grid from (25, 25) um, VDD and VSS in a
# checkerboard, so each bump column holds bumps of both nets. M9 runs in
# VDD and VSS pairs every quarter bump pitch, one pair centred under each
# column, so that every bump lands on a strap of its net. The first static
# drop run, with pairs every half pitch and M8 every 21.6 um, read 13% on
# VDD, most of it under the bumps, so the mesh layers, which carry no
# signals, were doubled in density. That left 9% at the block's top-left
# corner, 60 um along the straps from the nearest VDD bump, so the M8 and
# M9 straps take the kit's widest, 2.0 um.
set bump_pitch  50.0
set bump_first  25.0
set mesh_width  2.000
set pair_gap    1.600
set core_left   [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pair_offset [expr {$bump_first - $mesh_width - $pair_gap / 2 - $core_left}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $pair_gap \
    -pitch [expr {$bump_pitch / 4}] -offset $pair_offset

# M6 reaches the mesh through M7 straps centred under the M9 ones. A stack
# straight from M6 to M9 would leave M7 pads as wide as the M9 strap, over
# the kit's 0.64 um limit on M7 across its direction; 0.544 um is the
# widest M7 of the kit's width table below it.
set m7_width 0.544
add_pdn_stripe -grid core -layer M7 -width $m7_width \
    -spacing [expr {$mesh_width + $pair_gap - $m7_width}] \
    -pitch [expr {$bump_pitch / 4}] -offset [expr {$pair_offset + ($mesh_width - $m7_width) / 2}]

# The default via arrays from M6 up stand closer than the kit's cut
# spacing: V6 cuts of 32 nm need 45 nm between them, so a pitch of 78 nm,
# and the V8 arrays between the wide M8 and M9 straps get 114 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- SRAM grid
# The banks have their supply on M4 stripes under the core grid's M5 straps.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo $macro_keep_out
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

save_stage 2_4_power
