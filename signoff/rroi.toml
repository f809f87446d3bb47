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

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_station.commit_req", "u_ring.u_commit.commit_ack", "u_ring.u_commit.cfg_applied", "u_ring.u_commit.error_sticky"]
reason = "commit request and acknowledge of the four-phase handshake, and two independent status flags, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_station.held_width_m1*", "u_ring.u_station.held_height_m1*", "u_ring.u_station.base_low*", "u_ring.u_station.base_high*", "u_ring.u_station.held_groups_m1*"]
reason = "held map registers, stable and write-protected while the commit request is high, copied by the core under its synchronized request"

# ---------------------------------------------------------------- power
# Bumps on a 50 um pitch, VDD and VSS alternating, placed so that the grid's
# four rows cover the block's height (y = 13.8 + 50j) and its columns fall on
# the M9 strap pairs (x = 25 + 50i); the sites over the notch are not used.
# Each bump is a 16 um pad on its M9 strap, fed at five points 3 um apart
# along the strap's centre line.
[power]
sources.VDD = [["M9", 26.80, 7.80], ["M9", 26.80, 10.80], ["M9", 26.80, 13.80], ["M9", 26.80, 16.80], ["M9", 26.80, 19.80], ["M9", 26.80, 107.80], ["M9", 26.80, 110.80], ["M9", 26.80, 113.80], ["M9", 26.80, 116.80], ["M9", 26.80, 119.80], ["M9", 76.80, 57.80], ["M9", 76.80, 60.80], ["M9", 76.80, 63.80], ["M9", 76.80, 66.80], ["M9", 76.80, 69.80], ["M9", 76.80, 157.80], ["M9", 76.80, 160.80], ["M9", 76.80, 163.80], ["M9", 76.80, 166.80], ["M9", 76.80, 169.80], ["M9", 126.80, 7.80], ["M9", 126.80, 10.80], ["M9", 126.80, 13.80], ["M9", 126.80, 16.80], ["M9", 126.80, 19.80], ["M9", 176.80, 57.80], ["M9", 176.80, 60.80], ["M9", 176.80, 63.80], ["M9", 176.80, 66.80], ["M9", 176.80, 69.80], ["M9", 226.80, 7.80], ["M9", 226.80, 10.80], ["M9", 226.80, 13.80], ["M9", 226.80, 16.80], ["M9", 226.80, 19.80]]
sources.VSS = [["M9", 23.20, 57.80], ["M9", 23.20, 60.80], ["M9", 23.20, 63.80], ["M9", 23.20, 66.80], ["M9", 23.20, 69.80], ["M9", 23.20, 157.80], ["M9", 23.20, 160.80], ["M9", 23.20, 163.80], ["M9", 23.20, 166.80], ["M9", 23.20, 169.80], ["M9", 73.20, 7.80], ["M9", 73.20, 10.80], ["M9", 73.20, 13.80], ["M9", 73.20, 16.80], ["M9", 73.20, 19.80], ["M9", 73.20, 107.80], ["M9", 73.20, 110.80], ["M9", 73.20, 113.80], ["M9", 73.20, 116.80], ["M9", 73.20, 119.80], ["M9", 123.20, 57.80], ["M9", 123.20, 60.80], ["M9", 123.20, 63.80], ["M9", 123.20, 66.80], ["M9", 123.20, 69.80], ["M9", 173.20, 7.80], ["M9", 173.20, 10.80], ["M9", 173.20, 13.80], ["M9", 173.20, 16.80], ["M9", 173.20, 19.80], ["M9", 223.20, 57.80], ["M9", 223.20, 60.80], ["M9", 223.20, 63.80], ["M9", 223.20, 66.80], ["M9", 223.20, 69.80]]

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_araddr[9]", "axi_araddr[10]"]
reason = "every fetch is one 64-beat INCR burst of 32-byte beats to a 2 KiB aligned tile, normal non-cacheable bufferable and unprivileged"

[[allow]]
what   = "unread_input"
names  = ["roi_data[73]", "roi_data[74]", "roi_data[75]", "roi_data[76]", "roi_data[77]", "roi_data[78]", "roi_data[79]", "roi_data[96]", "roi_data[97]", "roi_data[98]", "roi_data[99]", "roi_data[100]", "roi_data[101]", "roi_data[102]", "roi_data[103]", "roi_data[104]", "roi_data[105]", "roi_data[106]", "roi_data[107]", "roi_data[108]", "roi_data[109]", "roi_data[110]", "roi_data[111]", "roi_data[112]", "roi_data[113]", "roi_data[114]", "roi_data[115]", "roi_data[116]", "roi_data[117]", "roi_data[118]", "roi_data[119]", "roi_data[120]", "roi_data[121]", "roi_data[122]", "roi_data[123]", "roi_data[124]", "roi_data[125]", "roi_data[126]", "roi_data[127]"]
reason = "reserved descriptor fields, which the specification ignores"
