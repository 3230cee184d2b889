# Coypu-DEMOD speed grade sign-off setup: the final drop's, with the
# grade's functional constraints

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/coypu_demod_rolloff_175_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coypu_demod_shift.sdc"]

# Drivers and loads at every port, from the specification's interface section
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The functional ports keep their budgets while the chains shift
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Scan ports: the tester's share of the shift period, and in func at least
# the budgets of the sample and depth buses (chain 0 takes the register port's)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 3.1]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains after the floorplan"

# Clock-domain crossings, all in the register bridge and the reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack", "u_bridge.req_hold"]
reason = "the bridge's request and acknowledge, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.hold_write"]
reason = "the request payload, held from before req rises until ack is seen, and copied by the core into its access register only while its req synchronizer presents no access, then held while the access is presented"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata"]
to = ["u_bridge.reg_rdata"]
reason = "the core's read data, held while ack is high and loaded into reg_rdata only when the ack synchronizer shows ack"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
modes = ["func"]
reason = "the core reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_rst_sync.stage1", "u_port_rst_sync.stage2"]
modes = ["func"]
reason = "the register-side reset, asserted asynchronously and released through its two-flop synchronizer"
