# ============================================================================
# rroi_1067_shift.sdc : scan shift mode of rroi
# ============================================================================
# Speed grade 1067. Release 1.0's shift mode, unchanged: both clocks stay at
# 10 ns. It sources the grade's common file only for the crossing bound of
# one core period, which the grade's limits hold in every mode.

# ---------------------------------------------------------------- mode settings
set core_period            10000
set core_setup_uncertainty 300
set core_hold_uncertainty  8
set ring_period            10000
set ring_setup_uncertainty 300
set ring_hold_uncertainty  8
set scan_enable            1
set port_driver            BUFx4_ASAP7_75t_R

# The tester drives scan_in and samples scan_out with 40% of the shift period.
set scan_budget            4000

source [file join [file dirname [info script]] rroi_1067_common.sdc]
