# rroi_1067.limits.toml: specification limits of the rroi level, grade 1067

kind = "block"
kit  = "asap7"

# Planned size ceiling: twice the 52,000-cell estimate.
cells = 104000

# ---------------------------------------------------------------- limits
[limits]
ir_drop_pct = 3.0

# ---------------------------------------------------------------- timing
# Crossings are bounded to one core period.
[timing]
max_delay_ns = 0.9375

# Functional mode: the LPDDR5X-8533 command clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9375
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

# Port budgets, functional mode: the neighbours' delays are absolute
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

# Each SRAM at full read rate: 3 mW at 937.5 MHz, scaled to 1066.7 MHz.
[power]
macro_mw.fakeram_256x64 = 3.42

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_samples_per_cycle"
min    = 1.6

# Recorded only: it follows from the goal above and the period.
[[goal]]
figure = "samples_per_ns"
value  = "bench_samples_per_cycle / period_ns"

[[goal]]
figure = "bench_max_bin_latency_cycles"
max    = 14

# The outline of releases 1.0 and 1.1: the L core within a bounding
# rectangle of 248.886 x 177.660 um.
[[goal]]
figure = "die_area_um2"
max    = 44220
