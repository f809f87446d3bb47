# ============================================================================
# rroi_1067_func.sdc : functional mode of rroi
# ============================================================================
# Speed grade 1067 (1066.7 MHz). Release 1.0's functional mode with the
# core period at 937.5 ps, the LPDDR5X-8533 command clock that the memory
# fabric shares. The uncertainties, the ring clock, the port budgets (in the
# common file) and the scan budget stay as they are: the neighbours' delays
# and the clock's jitter do not shrink with the period.

# ---------------------------------------------------------------- mode settings
set core_period            937.5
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

source [file join [file dirname [info script]] rroi_1067_common.sdc]
