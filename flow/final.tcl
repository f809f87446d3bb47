# ============================================================================
# final.tcl : final DEF, netlist, database and parasitics
# ============================================================================

read_db $::env(LAYOUT_DIR)/5_3_fill.odb
source [file join [file dirname [info script]] settings.tcl]
set final $::env(FINAL_DIR)

# ---------------------------------------------------------------- layout
# Written before extraction, which drops the router's patches. The netlist
# leaves out the cells that hold no logic: taps, decaps and fillers.
write_db  $final/rroi.odb
write_def $final/rroi.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $final/rroi.v

# ---------------------------------------------------------------- parasitics
# The kit has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final/rroi.spef
