# dtl_corr sign-off of the ECO trial

include = "signoff/dtl_corr.limits.toml"
design = "designs/dtl_corr.json"

[files]
synth = "build/dtl_corr/synth.v"
def = "build/eco-trial/dtl_corr/final.def"
gds = "build/eco-trial/dtl_corr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dtl_corr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtl_corr.sdc"]

# Accumulator banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# Coefficient memory of the top, which the testbench runs around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit for half a cycle where a scan chain passes from one branch of the clock tree to another"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets. Each crossing of the top closes when the partition's inner part at
# both ends and the top's own part fit the period less uncertainty. Minimum budgets
# below zero carry the 0.10 ns of clock skew between an instance and its neighbours.

# Synchronized reset from the top
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.0]

# Broadcast and readout requests from the top's transport registers
[[timing.port]]
name = ["bc_*", "rd_en", "rd_addr"]
modes = ["func"]
input_ns = [0.0, 3.5]

# Readout data into the top's transport register
[[timing.port]]
name = ["rd_data", "rd_valid"]
modes = ["func"]
output_ns = [-0.10, 4.0]

# Lag chain across the channel between neighbouring instances
[[timing.port]]
name = ["lag_in"]
modes = ["func"]
input_ns = [-0.10, 4.5]

[[timing.port]]
name = ["lag_out"]
modes = ["func"]
output_ns = [0.0, 4.5]

# South test ports and the sweep strap
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [-0.10, 3.5]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [-0.10, 3.5]

[[timing.port]]
name = ["sweep_rev"]
modes = ["func"]
input_ns = [0.0, 3.0]

# Scan shift, 12 ns of the 40 ns period at every port, and half the period at each end of the lag chain
[[timing.port]]
name = ["lag_in"]
modes = ["shift"]
input_ns = [-0.10, 21.0]

[[timing.port]]
name = ["lag_out"]
modes = ["shift"]
output_ns = [0.0, 21.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [-0.10, 12.0]

[[timing.port]]
name = ["rd_data", "rd_valid", "scan_out"]
modes = ["shift"]
output_ns = [-0.10, 12.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Design rule decks, with the density rules on the filled layout
[decks]
density = true
