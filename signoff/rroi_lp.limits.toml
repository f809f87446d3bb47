# rroi_lp.limits.toml: specification limits of release 1.3 of the rroi level,
# the power-recovered part at 937.5 MHz. Release 1.0's limits with two goals
# added: power at the workload, and the workload's exact cycle count.

kind = "block"
kit  = "asap7"

# Planned size ceiling: twice the 52,000-cell estimate.
cells = 104000

# ---------------------------------------------------------------- limits
[limits]
ir_drop_pct = 3.0

# ---------------------------------------------------------------- timing
[timing]
max_delay_ns = 1.0

# Functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift mode: both clocks at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets, functional mode
[[timing.port]]
name      = "roi_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "bin_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks and test ports included, in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------- layout
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_samples_per_cycle"
min    = 1.6

[[goal]]
figure = "bench_max_bin_latency_cycles"
max    = 14

# Outline at RTL freeze: the L core at 46% starting utilization within a
# bounding rectangle of 248.886 x 177.660 um.
[[goal]]
figure = "die_area_um2"
max    = 44220

# Power at the sustained workload, typical corner, with each SRAM taken at
# its Liberty power plus 3 mW: at most 58.0 mW, 8.6% below release 1.1's
# 63.45 mW, which idle-bank clock gating reaches.
[[goal]]
figure = "power_mw"
max    = 58.0

# The power recovery keeps every cycle: the workload takes exactly the
# 31,370 cycles of releases 1.0 and 1.1.
[[goal]]
figure = "bench_cycles"
min    = 31370
max    = 31370
