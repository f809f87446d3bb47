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
# straps on M7 under those of M9, and the mesh on M8 and M9. The M9 straps
# are the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.000 -pitch 10.8 -offset 4.6

# The NPU's Pad-layer straps run east to west, each net every 50 um, and
# land on every M9 strap of their net that they cross. M9 runs in VDD and
# VSS pairs every 12.5 um, so that each Pad strap lands every 12.5 um along
# its length. The first pair stands about 5 um from the west edge: with
# it at 25 um, bank 0 and the rows above it in the west corner were fed
# only sideways along M8, and read 6.7% of drop on VDD. The mesh layers
# carry no signals, so M8 and M9 take the kit's widest strap, 2.0 um.
set pair_pitch  12.5
set pair_first  6.25
set mesh_width  2.000
set pair_gap    1.600
set core_left   [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pair_offset [expr {$pair_first - $mesh_width - $pair_gap / 2 - $core_left}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $pair_gap \
    -pitch $pair_pitch -offset $pair_offset

# M6 reaches the mesh through M7 straps centred under the M9 ones. A stack
# straight from M6 to M9 would leave M7 pads as wide as the M9 strap, over
# the kit's 0.64 um limit on M7 across its direction; 0.544 um is the
# widest M7 of the kit's width table below it.
set m7_width 0.544
add_pdn_stripe -grid core -layer M7 -width $m7_width \
    -spacing [expr {$mesh_width + $pair_gap - $m7_width}] \
    -pitch $pair_pitch -offset [expr {$pair_offset + ($mesh_width - $m7_width) / 2}]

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
# The banks have their supply on 56 thin M4 stripes a net, 16.6 um long.
# The core grid's M5 straps, 10.8 um apart, crossed each stripe only once
# or twice, and the banks' pins read the block's worst drop. M5 pairs every
# 2.16 um over each bank take the stripes to the core grid's M6 straps.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo $macro_keep_out
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

save_stage 2_4_power
