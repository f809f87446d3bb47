# ============================================================================
# rroi_1067_common.sdc : clocks, port budgets and exceptions of every mode,
#                        speed grade 1067
# ============================================================================
# The mode file sets the periods, uncertainties, scan budget, scan_en value
# and port driver below, then sources this file. Times are in ps and loads in fF.
#
# Release 1.0's rroi_common.sdc with one change: the crossing and reset
# bound is one period of the grade's core clock, 937.5 ps in place of
# 1000 ps, as the grade's limits bound crossings to one core period. The
# bound is the same in both modes, since the limit holds in each.

# ---------------------------------------------------------------- core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $core_hold_uncertainty  [get_clocks clk]

# ---------------------------------------------------------------- ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $ring_setup_uncertainty [get_clocks ring_clk]
set_clock_uncertainty -hold  $ring_hold_uncertainty  [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- clock crossings
# clk and ring_clk are asynchronous. Every crossing ends in a two-stage
# synchronizer or in a held word that a synchronized request qualifies, so the
# path is bounded to one core period (937.5 ps at the grade) to leave the
# first stage its settling time, and a hold check between the two clocks
# has no meaning.
set crossing_bound 937.5
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ---------------------------------------------------------------- mode
# scan_en selects shift or capture for the whole design and is held by the
# tester, so it is a constant in each mode.
set_case_analysis $scan_enable [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
# The timing views are written with no port driver (port_driver empty),
# because write_timing_model would count it into every arc of the view.
if {$port_driver ne ""} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ROI descriptors from the NMS block
set roi_in  [get_ports {roi_valid roi_data[*]}]
set roi_out [get_ports {roi_ready}]
set_input_delay  {*}$core_edge -max 380 $roi_in
set_input_delay  {*}$core_edge -min 0   $roi_in
set_output_delay {*}$core_edge -max 380 $roi_out
set_output_delay {*}$core_edge -min 0   $roi_out

# AXI4 read master to the NoC router
set axi_in  [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast axi_rid[*]}]
set axi_out [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
                        axi_arid[*] axi_arcache[*] axi_arprot[*] axi_rready}]
set_input_delay  {*}$core_edge -max 470 $axi_in
set_input_delay  {*}$core_edge -min 0   $axi_in
set_output_delay {*}$core_edge -max 470 $axi_out
set_output_delay {*}$core_edge -min 0   $axi_out

# Pooled bin stream to the matrix engine
set bin_in  [get_ports {bin_tready}]
set bin_out [get_ports {bin_tvalid bin_tdata[*] bin_tuser[*] bin_tlast}]
set_input_delay  {*}$core_edge -max 420 $bin_in
set_input_delay  {*}$core_edge -min 0   $bin_in
set_output_delay {*}$core_edge -max 420 $bin_out
set_output_delay {*}$core_edge -min 0   $bin_out

# Register ring
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_edge -max 4000 $ring_in
set_input_delay  {*}$ring_edge -min 0    $ring_in
set_output_delay {*}$ring_edge -max 4000 $ring_out
set_output_delay {*}$ring_edge -min 0    $ring_out

# Scan chains: chain 0 holds the ring_clk flip-flops, chains 1 to 31 the clk ones
set core_scan_in  {}
set core_scan_out {}
for {set chain 1} {$chain < 32} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$ring_edge -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay  {*}$ring_edge -min 0            [get_ports {scan_in[0]}]
set_output_delay {*}$ring_edge -max $scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$ring_edge -min 0            [get_ports {scan_out[0]}]
set_input_delay  {*}$core_edge -max $scan_budget [get_ports $core_scan_in]
set_input_delay  {*}$core_edge -min 0            [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0            [get_ports $core_scan_out]

# ---------------------------------------------------------------- resets
# rst_n and ring_rst_n are asynchronous inputs that reach only the first
# stage of their own two-stage synchronizer. Each is tied to its domain's
# clock only so that the path is timed, and then bounded like a crossing,
# with no hold check, since the reset comes with no clock.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
