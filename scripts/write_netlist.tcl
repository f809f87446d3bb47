# ============================================================================
# write_netlist.tcl : Verilog netlist of a layout stage's DEF
# ============================================================================

set kit $::env(PLATFORM_DIR)

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
    read_lef $kit/lef/$lef
}
read_def $::env(NETLIST_DEF)

write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(NETLIST_OUT)
puts "NETLIST PASS $::env(NETLIST_OUT)"
