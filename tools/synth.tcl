# ============================================================================
# synth.tcl : gatesyn synthesis of rroi at the slow corner
# ============================================================================
# Called from tools.mk with the environment below.

set top      $env(SYNTH_TOP)
set rtl      $env(SYNTH_RTL)
set sdc      $env(SYNTH_SDC)
set out      $env(SYNTH_OUT)
set lib_dir  $env(KIT_LIB_DIR)
set ram_lib  $env(RAM_LIB)

set_thread_count $env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
# LVT and SLVT at SS give the logic. The RVT buffers are read only for the
# port driver that the constraints name. The SRAM view comes last, since the
# first library sets the units.
foreach vt {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                   SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty [file join $lib_dir asap7sc7p5t_[format $group $vt]]
    }
}
read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
read_liberty $ram_lib

# ---------------------------------------------------------------- cells
# Flip-flops are limited to the rising-edge DFFHQN sizes that have an SDFH
# twin, so that the layout can swap every one for its scan version. SLVT
# flip-flops are barred to keep the SLVT share down, and the weak cells
# below x1 because their pins crowd the lower metal. The clock gates that
# the RTL instantiates stay as written.
set barred {
    *_ASAP7_75t_R
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*
    DFFHQN*_ASAP7_75t_SL
}
set_dont_use $barred

# ---------------------------------------------------------------- registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT twins are priced well above their area, so that only the late paths
# take them.
set_layout_estimate -figures [list leak_price $env(SLVT_PRICE)]

# ---------------------------------------------------------------- design
read_rtl -top $top {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Clock gates that the RTL places stay, also those whose enable is constant.
# Each is the kit cell u_icg inside the clock gate wrapper.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Tie cells that the RTL places stay too, and so do their nets, so that
# each constant bit they drive keeps its own term in the logic it feeds.
set ties [get_cells -hierarchical *u_tie]
if {[llength $ties]} {
    set_dont_touch $ties
}

# ---------------------------------------------------------------- synthesis
file mkdir $out
synthesize -effort $env(SYNTH_EFFORT) -stages [file join $out stages]

write_netlist [file join $out $top.v]
report_results                > [file join $out results.rpt]
report_cell_usage             > [file join $out cells.rpt]
report_estimate -path_count 4 > [file join $out estimate.rpt]
report_checks -path_count 20  > [file join $out checks.rpt]
write_register_record [file join $out registers.tsv]
