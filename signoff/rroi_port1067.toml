# ============================================================================
# rroi_port1067.toml : sign-off configuration of release 1.7
# ============================================================================
# Release 1.7 is release 1.2's RTL and bench with the four port flops
# cleared from the reset synchronizer, laid out anew at 1066.7 MHz (937.5 ps)
# by the grade's stages in the same outline and pins. It is judged against
# the grade's limits, on its own copy of the sources, whose design
# description gives clk the grade's period and target. The frozen table
# holds it to release 1.1's final layout at the block's edge, as release
# 1.2 is held. Every other setting is the grade's (rroi_1067.toml),
# repeated here because a configuration may not override an included one.

include  = "signoff/rroi_1067.limits.toml"
name     = "rroi-port1067"
design   = "$src/design.json"
patience = 3

# The release's copy of the sources (flow/port_1067.mk).
[vars]
src = "build/port1067/src"

# ---------------------------------------------------------------- files
# The reference netlist is the release's own synthesis at 937.5 ps.
[files]
synth = "build/port1067/synth/rroi.v"
def   = "build/port1067/final/rroi.def"
gds   = "build/port1067/final/rroi.gds"

# ---------------------------------------------------------------- frozen
# Against release 1.1's final layout, as release 1.2 is held: the NPU
# floorplan's slot is the same, so the ports, their pins and order and the
# outline must equal release 1.1's. Everything inside the edge is built anew.
[frozen]
start  = "build/eco/final/rroi.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 replaces release 1.2 in release 1.1's slot in the NPU floorplan"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rroi_1067_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rroi_1067_shift.sdc"]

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_station.commit_req", "u_ring.u_commit.commit_ack", "u_ring.u_commit.cfg_applied", "u_ring.u_commit.error_sticky"]
reason = "commit request and acknowledge of the four-phase handshake, and two independent status flags, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_station.held_width_m1*", "u_ring.u_station.held_height_m1*", "u_ring.u_station.base_low*", "u_ring.u_station.base_high*", "u_ring.u_station.held_groups_m1*"]
reason = "held map registers, stable and write-protected while the commit request is high, copied by the core under its synchronized request"

# ---------------------------------------------------------------- power
# The NPU's Pad-layer straps cross the block east to west, 10 um wide, VDD
# centred at y = 12.5 + 50j and VSS at y = 37.5 + 50j, and land through a V9
# array on each M9 strap of their net. The analysis feeds the grid at those
# landings only, five points along each M9 strap inside the Pad strap.
# The two source lines are printed by scripts/pad_landings.py from the
# routed DEF.
[power]
sources.VDD = [["M9", 7.05, 8.50], ["M9", 7.05, 10.50], ["M9", 7.05, 12.50], ["M9", 7.05, 14.50], ["M9", 7.05, 16.50], ["M9", 19.55, 8.50], ["M9", 19.55, 10.50], ["M9", 19.55, 12.50], ["M9", 19.55, 14.50], ["M9", 19.55, 16.50], ["M9", 32.05, 8.50], ["M9", 32.05, 10.50], ["M9", 32.05, 12.50], ["M9", 32.05, 14.50], ["M9", 32.05, 16.50], ["M9", 44.55, 8.50], ["M9", 44.55, 10.50], ["M9", 44.55, 12.50], ["M9", 44.55, 14.50], ["M9", 44.55, 16.50], ["M9", 57.05, 8.50], ["M9", 57.05, 10.50], ["M9", 57.05, 12.50], ["M9", 57.05, 14.50], ["M9", 57.05, 16.50], ["M9", 69.55, 8.50], ["M9", 69.55, 10.50], ["M9", 69.55, 12.50], ["M9", 69.55, 14.50], ["M9", 69.55, 16.50], ["M9", 82.05, 8.50], ["M9", 82.05, 10.50], ["M9", 82.05, 12.50], ["M9", 82.05, 14.50], ["M9", 82.05, 16.50], ["M9", 94.55, 8.50], ["M9", 94.55, 10.50], ["M9", 94.55, 12.50], ["M9", 94.55, 14.50], ["M9", 94.55, 16.50], ["M9", 107.05, 8.50], ["M9", 107.05, 10.50], ["M9", 107.05, 12.50], ["M9", 107.05, 14.50], ["M9", 107.05, 16.50], ["M9", 119.55, 8.50], ["M9", 119.55, 10.50], ["M9", 119.55, 12.50], ["M9", 119.55, 14.50], ["M9", 119.55, 16.50], ["M9", 132.05, 8.50], ["M9", 132.05, 10.50], ["M9", 132.05, 12.50], ["M9", 132.05, 14.50], ["M9", 132.05, 16.50], ["M9", 144.55, 8.50], ["M9", 144.55, 10.50], ["M9", 144.55, 12.50], ["M9", 144.55, 14.50], ["M9", 144.55, 16.50], ["M9", 157.05, 8.50], ["M9", 157.05, 10.50], ["M9", 157.05, 12.50], ["M9", 157.05, 14.50], ["M9", 157.05, 16.50], ["M9", 169.55, 8.50], ["M9", 169.55, 10.50], ["M9", 169.55, 12.50], ["M9", 169.55, 14.50], ["M9", 169.55, 16.50], ["M9", 182.05, 8.50], ["M9", 182.05, 10.50], ["M9", 182.05, 12.50], ["M9", 182.05, 14.50], ["M9", 182.05, 16.50], ["M9", 194.55, 8.50], ["M9", 194.55, 10.50], ["M9", 194.55, 12.50], ["M9", 194.55, 14.50], ["M9", 194.55, 16.50], ["M9", 207.05, 8.50], ["M9", 207.05, 10.50], ["M9", 207.05, 12.50], ["M9", 207.05, 14.50], ["M9", 207.05, 16.50], ["M9", 219.55, 8.50], ["M9", 219.55, 10.50], ["M9", 219.55, 12.50], ["M9", 219.55, 14.50], ["M9", 219.55, 16.50], ["M9", 232.05, 8.50], ["M9", 232.05, 10.50], ["M9", 232.05, 12.50], ["M9", 232.05, 14.50], ["M9", 232.05, 16.50], ["M9", 244.55, 8.50], ["M9", 244.55, 10.50], ["M9", 244.55, 12.50], ["M9", 244.55, 14.50], ["M9", 244.55, 16.50], ["M9", 7.05, 58.50], ["M9", 7.05, 60.50], ["M9", 7.05, 62.50], ["M9", 7.05, 64.50], ["M9", 7.05, 66.50], ["M9", 19.55, 58.50], ["M9", 19.55, 60.50], ["M9", 19.55, 62.50], ["M9", 19.55, 64.50], ["M9", 19.55, 66.50], ["M9", 32.05, 58.50], ["M9", 32.05, 60.50], ["M9", 32.05, 62.50], ["M9", 32.05, 64.50], ["M9", 32.05, 66.50], ["M9", 44.55, 58.50], ["M9", 44.55, 60.50], ["M9", 44.55, 62.50], ["M9", 44.55, 64.50], ["M9", 44.55, 66.50], ["M9", 57.05, 58.50], ["M9", 57.05, 60.50], ["M9", 57.05, 62.50], ["M9", 57.05, 64.50], ["M9", 57.05, 66.50], ["M9", 69.55, 58.50], ["M9", 69.55, 60.50], ["M9", 69.55, 62.50], ["M9", 69.55, 64.50], ["M9", 69.55, 66.50], ["M9", 82.05, 58.50], ["M9", 82.05, 60.50], ["M9", 82.05, 62.50], ["M9", 82.05, 64.50], ["M9", 82.05, 66.50], ["M9", 94.55, 58.50], ["M9", 94.55, 60.50], ["M9", 94.55, 62.50], ["M9", 94.55, 64.50], ["M9", 94.55, 66.50], ["M9", 107.05, 58.50], ["M9", 107.05, 60.50], ["M9", 107.05, 62.50], ["M9", 107.05, 64.50], ["M9", 107.05, 66.50], ["M9", 119.55, 58.50], ["M9", 119.55, 60.50], ["M9", 119.55, 62.50], ["M9", 119.55, 64.50], ["M9", 119.55, 66.50], ["M9", 132.05, 58.50], ["M9", 132.05, 60.50], ["M9", 132.05, 62.50], ["M9", 132.05, 64.50], ["M9", 132.05, 66.50], ["M9", 144.55, 58.50], ["M9", 144.55, 60.50], ["M9", 144.55, 62.50], ["M9", 144.55, 64.50], ["M9", 144.55, 66.50], ["M9", 157.05, 58.50], ["M9", 157.05, 60.50], ["M9", 157.05, 62.50], ["M9", 157.05, 64.50], ["M9", 157.05, 66.50], ["M9", 169.55, 58.50], ["M9", 169.55, 60.50], ["M9", 169.55, 62.50], ["M9", 169.55, 64.50], ["M9", 169.55, 66.50], ["M9", 182.05, 58.50], ["M9", 182.05, 60.50], ["M9", 182.05, 62.50], ["M9", 182.05, 64.50], ["M9", 182.05, 66.50], ["M9", 194.55, 58.50], ["M9", 194.55, 60.50], ["M9", 194.55, 62.50], ["M9", 194.55, 64.50], ["M9", 194.55, 66.50], ["M9", 207.05, 58.50], ["M9", 207.05, 60.50], ["M9", 207.05, 62.50], ["M9", 207.05, 64.50], ["M9", 207.05, 66.50], ["M9", 219.55, 58.50], ["M9", 219.55, 60.50], ["M9", 219.55, 62.50], ["M9", 219.55, 64.50], ["M9", 219.55, 66.50], ["M9", 232.05, 58.50], ["M9", 232.05, 60.50], ["M9", 232.05, 62.50], ["M9", 232.05, 64.50], ["M9", 232.05, 66.50], ["M9", 244.55, 58.50], ["M9", 244.55, 60.50], ["M9", 244.55, 62.50], ["M9", 244.55, 64.50], ["M9", 244.55, 66.50], ["M9", 7.05, 108.50], ["M9", 7.05, 110.50], ["M9", 7.05, 112.50], ["M9", 7.05, 114.50], ["M9", 7.05, 116.50], ["M9", 19.55, 108.50], ["M9", 19.55, 110.50], ["M9", 19.55, 112.50], ["M9", 19.55, 114.50], ["M9", 19.55, 116.50], ["M9", 32.05, 108.50], ["M9", 32.05, 110.50], ["M9", 32.05, 112.50], ["M9", 32.05, 114.50], ["M9", 32.05, 116.50], ["M9", 44.55, 108.50], ["M9", 44.55, 110.50], ["M9", 44.55, 112.50], ["M9", 44.55, 114.50], ["M9", 44.55, 116.50], ["M9", 57.05, 108.50], ["M9", 57.05, 110.50], ["M9", 57.05, 112.50], ["M9", 57.05, 114.50], ["M9", 57.05, 116.50], ["M9", 69.55, 108.50], ["M9", 69.55, 110.50], ["M9", 69.55, 112.50], ["M9", 69.55, 114.50], ["M9", 69.55, 116.50], ["M9", 82.05, 108.50], ["M9", 82.05, 110.50], ["M9", 82.05, 112.50], ["M9", 82.05, 114.50], ["M9", 82.05, 116.50], ["M9", 94.55, 108.50], ["M9", 94.55, 110.50], ["M9", 94.55, 112.50], ["M9", 94.55, 114.50], ["M9", 94.55, 116.50], ["M9", 107.05, 108.50], ["M9", 107.05, 110.50], ["M9", 107.05, 112.50], ["M9", 107.05, 114.50], ["M9", 107.05, 116.50], ["M9", 119.55, 108.50], ["M9", 119.55, 110.50], ["M9", 119.55, 112.50], ["M9", 119.55, 114.50], ["M9", 119.55, 116.50], ["M9", 7.05, 158.50], ["M9", 7.05, 160.50], ["M9", 7.05, 162.50], ["M9", 7.05, 164.50], ["M9", 7.05, 166.50], ["M9", 19.55, 158.50], ["M9", 19.55, 160.50], ["M9", 19.55, 162.50], ["M9", 19.55, 164.50], ["M9", 19.55, 166.50], ["M9", 32.05, 158.50], ["M9", 32.05, 160.50], ["M9", 32.05, 162.50], ["M9", 32.05, 164.50], ["M9", 32.05, 166.50], ["M9", 44.55, 158.50], ["M9", 44.55, 160.50], ["M9", 44.55, 162.50], ["M9", 44.55, 164.50], ["M9", 44.55, 166.50], ["M9", 57.05, 158.50], ["M9", 57.05, 160.50], ["M9", 57.05, 162.50], ["M9", 57.05, 164.50], ["M9", 57.05, 166.50], ["M9", 69.55, 158.50], ["M9", 69.55, 160.50], ["M9", 69.55, 162.50], ["M9", 69.55, 164.50], ["M9", 69.55, 166.50], ["M9", 82.05, 158.50], ["M9", 82.05, 160.50], ["M9", 82.05, 162.50], ["M9", 82.05, 164.50], ["M9", 82.05, 166.50], ["M9", 94.55, 158.50], ["M9", 94.55, 160.50], ["M9", 94.55, 162.50], ["M9", 94.55, 164.50], ["M9", 94.55, 166.50], ["M9", 107.05, 158.50], ["M9", 107.05, 160.50], ["M9", 107.05, 162.50], ["M9", 107.05, 164.50], ["M9", 107.05, 166.50], ["M9", 119.55, 158.50], ["M9", 119.55, 160.50], ["M9", 119.55, 162.50], ["M9", 119.55, 164.50], ["M9", 119.55, 166.50]]
sources.VSS = [["M9", 3.45, 33.50], ["M9", 3.45, 35.50], ["M9", 3.45, 37.50], ["M9", 3.45, 39.50], ["M9", 3.45, 41.50], ["M9", 15.95, 33.50], ["M9", 15.95, 35.50], ["M9", 15.95, 37.50], ["M9", 15.95, 39.50], ["M9", 15.95, 41.50], ["M9", 28.45, 33.50], ["M9", 28.45, 35.50], ["M9", 28.45, 37.50], ["M9", 28.45, 39.50], ["M9", 28.45, 41.50], ["M9", 40.95, 33.50], ["M9", 40.95, 35.50], ["M9", 40.95, 37.50], ["M9", 40.95, 39.50], ["M9", 40.95, 41.50], ["M9", 53.45, 33.50], ["M9", 53.45, 35.50], ["M9", 53.45, 37.50], ["M9", 53.45, 39.50], ["M9", 53.45, 41.50], ["M9", 65.95, 33.50], ["M9", 65.95, 35.50], ["M9", 65.95, 37.50], ["M9", 65.95, 39.50], ["M9", 65.95, 41.50], ["M9", 78.45, 33.50], ["M9", 78.45, 35.50], ["M9", 78.45, 37.50], ["M9", 78.45, 39.50], ["M9", 78.45, 41.50], ["M9", 90.95, 33.50], ["M9", 90.95, 35.50], ["M9", 90.95, 37.50], ["M9", 90.95, 39.50], ["M9", 90.95, 41.50], ["M9", 103.45, 33.50], ["M9", 103.45, 35.50], ["M9", 103.45, 37.50], ["M9", 103.45, 39.50], ["M9", 103.45, 41.50], ["M9", 115.95, 33.50], ["M9", 115.95, 35.50], ["M9", 115.95, 37.50], ["M9", 115.95, 39.50], ["M9", 115.95, 41.50], ["M9", 128.45, 33.50], ["M9", 128.45, 35.50], ["M9", 128.45, 37.50], ["M9", 128.45, 39.50], ["M9", 128.45, 41.50], ["M9", 140.95, 33.50], ["M9", 140.95, 35.50], ["M9", 140.95, 37.50], ["M9", 140.95, 39.50], ["M9", 140.95, 41.50], ["M9", 153.45, 33.50], ["M9", 153.45, 35.50], ["M9", 153.45, 37.50], ["M9", 153.45, 39.50], ["M9", 153.45, 41.50], ["M9", 165.95, 33.50], ["M9", 165.95, 35.50], ["M9", 165.95, 37.50], ["M9", 165.95, 39.50], ["M9", 165.95, 41.50], ["M9", 178.45, 33.50], ["M9", 178.45, 35.50], ["M9", 178.45, 37.50], ["M9", 178.45, 39.50], ["M9", 178.45, 41.50], ["M9", 190.95, 33.50], ["M9", 190.95, 35.50], ["M9", 190.95, 37.50], ["M9", 190.95, 39.50], ["M9", 190.95, 41.50], ["M9", 203.45, 33.50], ["M9", 203.45, 35.50], ["M9", 203.45, 37.50], ["M9", 203.45, 39.50], ["M9", 203.45, 41.50], ["M9", 215.95, 33.50], ["M9", 215.95, 35.50], ["M9", 215.95, 37.50], ["M9", 215.95, 39.50], ["M9", 215.95, 41.50], ["M9", 228.45, 33.50], ["M9", 228.45, 35.50], ["M9", 228.45, 37.50], ["M9", 228.45, 39.50], ["M9", 228.45, 41.50], ["M9", 240.95, 33.50], ["M9", 240.95, 35.50], ["M9", 240.95, 37.50], ["M9", 240.95, 39.50], ["M9", 240.95, 41.50], ["M9", 3.45, 83.50], ["M9", 3.45, 85.50], ["M9", 3.45, 87.50], ["M9", 3.45, 89.50], ["M9", 3.45, 91.50], ["M9", 15.95, 83.50], ["M9", 15.95, 85.50], ["M9", 15.95, 87.50], ["M9", 15.95, 89.50], ["M9", 15.95, 91.50], ["M9", 28.45, 83.50], ["M9", 28.45, 85.50], ["M9", 28.45, 87.50], ["M9", 28.45, 89.50], ["M9", 28.45, 91.50], ["M9", 40.95, 83.50], ["M9", 40.95, 85.50], ["M9", 40.95, 87.50], ["M9", 40.95, 89.50], ["M9", 40.95, 91.50], ["M9", 53.45, 83.50], ["M9", 53.45, 85.50], ["M9", 53.45, 87.50], ["M9", 53.45, 89.50], ["M9", 53.45, 91.50], ["M9", 65.95, 83.50], ["M9", 65.95, 85.50], ["M9", 65.95, 87.50], ["M9", 65.95, 89.50], ["M9", 65.95, 91.50], ["M9", 78.45, 83.50], ["M9", 78.45, 85.50], ["M9", 78.45, 87.50], ["M9", 78.45, 89.50], ["M9", 78.45, 91.50], ["M9", 90.95, 83.50], ["M9", 90.95, 85.50], ["M9", 90.95, 87.50], ["M9", 90.95, 89.50], ["M9", 90.95, 91.50], ["M9", 103.45, 83.50], ["M9", 103.45, 85.50], ["M9", 103.45, 87.50], ["M9", 103.45, 89.50], ["M9", 103.45, 91.50], ["M9", 115.95, 83.50], ["M9", 115.95, 85.50], ["M9", 115.95, 87.50], ["M9", 115.95, 89.50], ["M9", 115.95, 91.50], ["M9", 128.45, 83.50], ["M9", 128.45, 85.50], ["M9", 128.45, 87.50], ["M9", 140.95, 83.50], ["M9", 140.95, 85.50], ["M9", 140.95, 87.50], ["M9", 153.45, 83.50], ["M9", 153.45, 85.50], ["M9", 153.45, 87.50], ["M9", 165.95, 83.50], ["M9", 165.95, 85.50], ["M9", 165.95, 87.50], ["M9", 178.45, 83.50], ["M9", 178.45, 85.50], ["M9", 178.45, 87.50], ["M9", 190.95, 83.50], ["M9", 190.95, 85.50], ["M9", 190.95, 87.50], ["M9", 203.45, 83.50], ["M9", 203.45, 85.50], ["M9", 203.45, 87.50], ["M9", 215.95, 83.50], ["M9", 215.95, 85.50], ["M9", 215.95, 87.50], ["M9", 228.45, 83.50], ["M9", 228.45, 85.50], ["M9", 228.45, 87.50], ["M9", 240.95, 83.50], ["M9", 240.95, 85.50], ["M9", 240.95, 87.50], ["M9", 3.45, 133.50], ["M9", 3.45, 135.50], ["M9", 3.45, 137.50], ["M9", 3.45, 139.50], ["M9", 3.45, 141.50], ["M9", 15.95, 133.50], ["M9", 15.95, 135.50], ["M9", 15.95, 137.50], ["M9", 15.95, 139.50], ["M9", 15.95, 141.50], ["M9", 28.45, 133.50], ["M9", 28.45, 135.50], ["M9", 28.45, 137.50], ["M9", 28.45, 139.50], ["M9", 28.45, 141.50], ["M9", 40.95, 133.50], ["M9", 40.95, 135.50], ["M9", 40.95, 137.50], ["M9", 40.95, 139.50], ["M9", 40.95, 141.50], ["M9", 53.45, 133.50], ["M9", 53.45, 135.50], ["M9", 53.45, 137.50], ["M9", 53.45, 139.50], ["M9", 53.45, 141.50], ["M9", 65.95, 133.50], ["M9", 65.95, 135.50], ["M9", 65.95, 137.50], ["M9", 65.95, 139.50], ["M9", 65.95, 141.50], ["M9", 78.45, 133.50], ["M9", 78.45, 135.50], ["M9", 78.45, 137.50], ["M9", 78.45, 139.50], ["M9", 78.45, 141.50], ["M9", 90.95, 133.50], ["M9", 90.95, 135.50], ["M9", 90.95, 137.50], ["M9", 90.95, 139.50], ["M9", 90.95, 141.50], ["M9", 103.45, 133.50], ["M9", 103.45, 135.50], ["M9", 103.45, 137.50], ["M9", 103.45, 139.50], ["M9", 103.45, 141.50], ["M9", 115.95, 133.50], ["M9", 115.95, 135.50], ["M9", 115.95, 137.50], ["M9", 115.95, 139.50], ["M9", 115.95, 141.50]]

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_araddr[9]", "axi_araddr[10]"]
reason = "every fetch is one 64-beat INCR burst of 32-byte beats to a 2 KiB aligned tile, normal non-cacheable bufferable and unprivileged"

[[allow]]
what   = "unread_input"
names  = ["roi_data[73]", "roi_data[74]", "roi_data[75]", "roi_data[76]", "roi_data[77]", "roi_data[78]", "roi_data[79]", "roi_data[96]", "roi_data[97]", "roi_data[98]", "roi_data[99]", "roi_data[100]", "roi_data[101]", "roi_data[102]", "roi_data[103]", "roi_data[104]", "roi_data[105]", "roi_data[106]", "roi_data[107]", "roi_data[108]", "roi_data[109]", "roi_data[110]", "roi_data[111]", "roi_data[112]", "roi_data[113]", "roi_data[114]", "roi_data[115]", "roi_data[116]", "roi_data[117]", "roi_data[118]", "roi_data[119]", "roi_data[120]", "roi_data[121]", "roi_data[122]", "roi_data[123]", "roi_data[124]", "roi_data[125]", "roi_data[126]", "roi_data[127]"]
reason = "reserved descriptor fields, which the specification ignores"
