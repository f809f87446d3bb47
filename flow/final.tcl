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

# The hand-off carries a file for each timing corner. Both come from the
# rules' one model today, and a kit with a model for each corner changes
# only the index.
foreach {code model} {ss 0 ff 0} {
    define_process_corner -ext_model_index $model $code
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $final/rroi_$code.spef
}
