# Coypu-DEMOD base revision sign-off

include = ["signoff/coypu_demod.limits.toml", "signoff/coypu_demod_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/coypu_demod/synth/coypu_demod.v"
def = "build/coypu_demod/6_final.def"
gds = "build/coypu_demod/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/coypu_demod_func.sdc"]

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

# Scan ports: the tester's share of the shift period, and no budget in func,
# where nothing outside drives or samples them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains after the floorplan"

# Power on the sustained workload, after the tables are loaded
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
