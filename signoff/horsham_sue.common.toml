# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# MODES
# The constraints take the core period from CORE_PERIOD, which each
# configuration sets in its own variables.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "$core_period" }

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

# CROSSINGS
# The register port is a four-phase handshake. Request, acknowledge and the
# core's busy level cross through two flops each, and the address, write data
# and read data are held stable until the other side has seen the level that
# qualifies them.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.fwd_req", "u_register_file.core_ack", "u_register_file.core_busy"]
reason = "handshake levels of the register port, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_addr", "u_cfg_port.hold_wdata", "u_cfg_port.hold_we"]
reason = "held from before the request rises until the acknowledge is seen; the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.core_rdata"]
to = ["u_cfg_port.cfg_rdata"]
reason = "held from before the acknowledge rises until the request falls; the port takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage1"]
reason = "the core reset is synchronized for assertion and release, so that the SRAM enables clear one edge before the core's reset"

[[crossing]]
scheme = "reset"
from = ["raw_rst_n"]
to = ["u_raw_reset.u_sync.sync_stage1", "u_raw_reset.u_sync.sync_stage2"]
reason = "asynchronous assertion, release after two raw_clk edges"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.u_sync.sync_stage1", "u_cfg_reset.u_sync.sync_stage2"]
reason = "asynchronous assertion, release after two cfg_clk edges"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin after the floorplan and stitches the chains by location after the first placement"
