# ============================================================================
# views_sdc.tcl : one sign-off mode's constraints written out flat
# ============================================================================

read_db $::env(FINAL_DIR)/rroi.odb
set mode $::env(VIEW_MODE)
set timing_corners {slow}
source [file join [file dirname [info script]] settings.tcl]

# The port budgets are resolved against the routed clock tree, so the file
# reads without the sign-off procedures that the project's constraints use.
set spef $::env(FINAL_DIR)/rroi_ss.spef
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/rroi_$mode.sdc
write_sdc -digits 4 $::env(VIEWS_DIR)/rroi_$mode.sdc
