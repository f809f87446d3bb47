# ============================================================================
# rroi_1067_views.sdc : functional mode for the block's timing views
# ============================================================================
# Speed grade 1067. Release 1.0's view constraints with the core period at
# 937.5 ps, as in the grade's functional mode.

# ---------------------------------------------------------------- mode settings
# As the functional mode, but with no driver on the inputs: the integrator's
# constraints give their own, and write_timing_model would count this one
# into every arc of the view, the clock's included.
set core_period            937.5
set core_setup_uncertainty 28
set core_hold_uncertainty  8
set ring_period            10000
set ring_setup_uncertainty 300
set ring_hold_uncertainty  8
set scan_enable            0
set port_driver            ""
set scan_budget            380

source [file join [file dirname [info script]] rroi_1067_common.sdc]
