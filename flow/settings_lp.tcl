# ============================================================================
# settings_lp.tcl : settings of release 1.3, bank clocks gated
# ============================================================================
# Release 1.0's settings, since the clock and constraints are the same, and
# the bank branches of the release's tree stage.

source [file join [file dirname [info script]] settings.tcl]

# ---------------------------------------------------------------- bank branches
# A bank's gate is sized up from ICGx1 until its output edge at the slow
# corner is as sharp as the tree's inner edges. The gate's clock-to-output
# delay enters the estimate that ranks the taps; each ranked tap is then
# built and timed.
set bank_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set bank_gate_slew  45
set bank_gate_delay 30
