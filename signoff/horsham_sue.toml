include = "signoff/horsham_sue.limits.toml"
design = "design.json"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS
# In function the scan ports carry nothing and take the pass-through's
# budget. In shift the chain ends can lie anywhere in the core, so the chip
# top's scan routing gets a quarter of the 40 ns period on each side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# PORT BUDGETS IN SHIFT
# The functional ports keep their budgets in shift, where the 40 ns period
# leaves them ample room.
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["raw_in_*", "raw_out_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin after the floorplan and stitches the chains by location after the first placement"

# POWER
[power]
workload = "case=workload"

# FILES
[files]
synth = "build/synth/horsham_sue.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
