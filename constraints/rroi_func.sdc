# ============================================================================
# rroi_func.sdc : functional mode of rroi
# ============================================================================

# ---------------------------------------------------------------- mode settings
set core_period            1066.6
set core_setup_uncertainty 28
set core_hold_uncertainty  8
set ring_period            10000
set ring_setup_uncertainty 300
set ring_hold_uncertainty  8
set scan_enable            0
set port_driver            BUFx4_ASAP7_75t_R

# scan_out only mirrors the last flip-flop of each chain while scan_en is low.
# It is held to the tightest core budget so that the port stays timed.
set scan_budget            380

source [file join [file dirname [info script]] rroi_common.sdc]
