# ============================================================================
# rroi_1067_flow.sdc : layout constraints from the clock tree on
# ============================================================================
# Speed grade 1067. Release 1.0's layout constraints on the grade's
# functional mode; the SRAM hold margin stays as it is.

source [file join [file dirname [info script]] rroi_1067_func.sdc]

# ---------------------------------------------------------------- scan enable
# scan_en is left free in the layout, so that hold repair also covers the
# shift paths into the scan inputs. Both sign-off modes hold it constant.
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------- SRAM inputs
# The SRAM's 50 ps hold rests on a typical view only, so its input pins are
# repaired to a wider hold margin than the registers.
set sram_hold_margin 20
set_clock_uncertainty -hold [expr {$core_hold_uncertainty + $sram_hold_margin}] \
    [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]
