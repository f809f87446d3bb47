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
# Rails on M1 and M2 along the rows, straps on M5 and M6 every 10.8 um, and
# the mesh on M8 and M9 that the NPU's bumps feed, which is the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 21.6 -offset 5.4

# M6 and M8 both run across, so M6 joins the mesh at its M9 straps. The
# default via arrays above M6 stand closer than the kit's cut spacing, so
# those connections get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- SRAM grid
# The banks have their supply on M4 stripes under the core grid's M5 straps.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo $macro_keep_out
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

save_stage 2_4_power
