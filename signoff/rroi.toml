# ============================================================================
# rroi.toml : sign-off configuration of the rroi level
# ============================================================================

include = "signoff/rroi.limits.toml"
design  = "design.json"
patience = 3

# ---------------------------------------------------------------- files
[files]
synth = "build/flow/synth/rroi.v"
def   = "build/flow/final/rroi.def"
gds   = "build/flow/final/rroi.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rroi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rroi_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# Scan ports in the functional mode, and every port in the shift mode, where
# the interfaces keep their functional budgets against the 10 ns clocks.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "roi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "bin_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- memories
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched by location after global placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is an asynchronous input synchronized in its own domain by two stages"
