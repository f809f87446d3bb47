# ============================================================================
# rroi_1067_view_top.sdc : chip-side clocks of the view check top, grade 1067
# ============================================================================
# Speed grade 1067: the view check top's constraints of release 1.0 with
# the core clock at 937.5 ps. Times are in ps. The clocks stay ideal: the
# timer then takes the block's inner clock insertion from its Liberty view,
# so that the port registers of the top are balanced to the block's own
# registers, as the chip's tree balances them.

# ---------------------------------------------------------------- core clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# The slew of a leaf of the chip's clock tree at the block's clock pins
set_clock_transition 40 [all_clocks]

# ---------------------------------------------------------------- mode
# Functional operation, with scan_en held low by the tester's controller
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- variation
# The top's own cells and wires carry the 5% derates. The block's arcs are
# left as its view gives them, since the view was written with its own.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 1.00 -cell_delay [get_cells u_rroi]
set_timing_derate -late  1.00 -cell_delay [get_cells u_rroi]

# ---------------------------------------------------------------- loads
# Each output of the block carries the 5 fF that its budget assumes, on top
# of the short wire to the register across the edge.
set_load 5 [get_nets -of_objects [get_pins -filter "direction == output" u_rroi/*]]
