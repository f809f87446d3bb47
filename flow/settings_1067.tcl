# ============================================================================
# settings_1067.tcl : settings of speed grade 1067 (1066.7 MHz)
# ============================================================================
# Release 1.0's settings (settings.tcl) with the grade's constraints: the
# libraries, cell choice, parasitics, keep-out and saving procedures are
# release 1.0's, and constraints read without a file name are the grade's
# functional mode at 937.5 ps.

source [file join [file dirname [info script]] settings.tcl]

proc read_constraints {{file constraints/rroi_1067_func.sdc}} {
    if {![string match constraints/rroi_1067_* $file]} {
        error "grade 1067 stage asked for release 1.0's constraints $file"
    }
    with_output_to_variable messages { read_sdc $file }
    puts -nonewline $messages
    if {[regexp {not found|does nothing} $messages]} {
        error "the constraints name objects that the design lacks"
    }
}
