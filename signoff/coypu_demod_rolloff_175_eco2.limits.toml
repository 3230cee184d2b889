# Coypu-DEMOD speed grade after ECO 2: the grade's limits unchanged

kind = "block"
kit = "ihp-sg13g2"

# Ceiling of twice the planned 106,000 instances, since the count is an estimate
cells = 212000

[limits]
ir_drop_pct = 2.0

# Metal1 to Metal5 for signals, Metal5 and TopMetal1 for the grid, TopMetal2 left to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock of the speed grade, 175 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.19]

# Register-port clock, asynchronous to the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.19]

# Scan shift at 50 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.19]

# West sample bus
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 2.5]

# East depth bus
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.1]

# Register port, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# One 512-sample A-line every 128 cycles
[[goal]]
figure = "bench_cycles_per_aline"
max = 128

# First sample at the west pins to first depth sample at the east pins, in every run:
# the released 302 cycles, so the scan converter's setting carries over
[[goal]]
figure = "bench_max_latency_cycles"
max = 302

[[goal]]
figure = "bench_min_latency_cycles"
min = 302

# Latency fixed and constant across runs
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# The released outline of both revisions: a die of 3295.2 x 1663.2 um
[[goal]]
figure = "die_area_um2"
min = 5480000
max = 5481000

# A rectangle of about 2:1, long axis west to east
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.8
max = 2.2
