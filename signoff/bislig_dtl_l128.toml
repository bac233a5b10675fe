include = "signoff/bislig_dtl_l128.limits.toml"
design = "designs/bislig_dtl_l128.json"

[files]
synth = "build/bislig_dtl_l128/synth.v"
def = "build/bislig_dtl_l128/final.def"
gds = "build/bislig_dtl_l128/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bislig_dtl.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bislig_dtl.sdc"]

# Delay memory and accumulator banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# Coefficient memory
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

# Correlator partition
[[macro]]
name = "dtl_corr"
lef = "build/dtl_corr_l128/views/dtl_corr.lef"
gds = "build/dtl_corr_l128/final.gds"
lib = { slow = "build/dtl_corr_l128/views/dtl_corr_slow.lib", typical = "build/dtl_corr_l128/views/dtl_corr_typ.lib", fast = "build/dtl_corr_l128/views/dtl_corr_fast.lib" }

# Runs beyond the twelve of the design file: a change just after a swap's launch, which must cancel
# that swap's loop update, reads whose rst_n pulse falls just before the slave registers the data,
# and a coefficient write that the core takes and stores after rst_n falls, before it enters reset
[[extra_bench]]
top = "bislig_dtl_tb"
files = ["tb/bislig_dtl_tb.sv"]
plusargs = ["+test=loop_window", "+test=reset_read", "+test=reset_entry"]

# APB crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge"]
reason = "the request and the acknowledge of the APB handshake each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address", "u_apb.write_data", "u_apb.write", "u_regs.read_data"]
reason = "address, write data, direction and read data stay in registers for the whole handshake and are taken only once the synchronized request or acknowledge shows"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
gated_by = ["u_main_reset.u_assertion.stage[1]"]
reason = "presetn is asserted at once and released through a two-flop synchronizer; rst_n is released through a two-flop synchronizer whose first stage runs on a clock gate that the main reset generator's second assertion stage opens only while it is low, so that the synchronizer releases only once the core is in reset; it clears the east output registers at once, and the rest of the main domain at a clk edge through a second reset synchronizer and the two assertion stages behind it"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode takes both resets from the ports around the synchronizers, and the tester holds them released while the chains shift"

# Unread APB inputs
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot"]
reason = "every register is a 32-bit word, so the byte offset is not decoded, and the block grants every protection level"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the slave takes a transfer on psel and answers no earlier than the access phase, so that a transfer whose setup phase fell in the slave's reset is still served"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit for half a cycle where a scan chain passes from the free clock tree to the main reset generator's gated release stage"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Design rule decks
# The top is over 10,000 cells, so its runs take the kit's main rules alone, as a release does.
# The extra rules run on one core and took most of the partition's 48-minute run; on the four
# partitions and the strip they would not end within a working session. The partition's own
# runs keep them.
[decks]
extra_rules = false
density = true
