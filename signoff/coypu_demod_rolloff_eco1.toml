# Coypu-DEMOD final drop after ECO 1 sign-off

include = [
  "signoff/coypu_demod_rolloff_eco1.limits.toml",
  "signoff/coypu_demod_common.toml",
  "signoff/coypu_demod_sources.toml",
]
design = "design_rolloff_eco1.json"
patience = 3

# The ECO's netlist is the patched RTL's synthesis; its layout is the final
# drop's routed database of release 1.0 with the changed cones brought in
[files]
synth = "build/coypu_demod_rolloff_eco1/synth/coypu_demod.v"
def = "build/coypu_demod_rolloff_eco1/6_final.def"
gds = "build/coypu_demod_rolloff_eco1/6_final.gds"

# As in the final drop: the extra DRC rules run apart
[decks]
extra_rules = false

# Power on back-to-back A-lines with the roll-off on, after the tables and
# the curve are loaded
[power]
workload = "test=rolloff"
from_ns = "rolloff_from_ns"
to_ns = "rolloff_to_ns"

# The scan converter aligns the depth samples by a fixed latency of 302
# cycles (the specification's interface section), which ECO 1 keeps
[[goal]]
figure = "bench_min_latency_cycles"
min = 302
max = 302

[[goal]]
figure = "bench_max_latency_cycles"
min = 302
max = 302

# ECO 1 is a change to the final drop's routed layout of release 1.0: the
# die, ports, pins, every placed cell and the clock tree stay. Only the cells
# of the old cones that the patch leaves without loads may go.
[frozen]
start = "build/coypu_demod_rolloff/6_final.def"
keep = ["outline", "ports", "pins", "pin_order", "placement", "clock_tree"]
except = [
  # Inverters ahead of the D pins of 15 changed curve registers, each of
  # which now holds the complement that the inverter's input already carries
  "_211035_", "_211072_", "_211112_", "_211148_", "_211189_",
  "_211226_", "_211262_", "_211298_", "_211333_", "_211357_",
  "_211393_", "_225422_", "_225446_", "_225466_", "_225519_",
  # The next-state gates of rolloff_curve[462], whose new cone is copied in
  "_225504_", "_225505_",
  # Bit 1 of the register read multiplexer into core_rdata[1], which the new
  # ID changes and whose new cone is copied in
  "_139591_", "_157044_", "_157045_", "_157046_", "_157047_", "_157048_",
  "_179783_", "_179832_", "_179911_", "_180061_", "_180446_", "_180447_",
  "_180452_", "_198574_", "_198575_", "_215793_", "_215794_", "rebuffer15719",
]
reason = "ECO 1 takes the final drop of release 1.0 as routed, and removes only the cells that its patch leaves without loads"

# Bounds of the change. The patch adds an inverter behind each of the 16
# registers that now hold the complement, and the 25 cells of the two cones
# that it copies in (rolloff_curve[462] and core_rdata[1]); a few more are
# left for the timing ECO. It removes the 35 cells listed above.
[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "cells_removed"
max = 35

# Every other cell keeps its master and place
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets whose pins the patch changes, its new nets, and their neighbours
# that the router moves to make room
[[goal]]
figure = "nets_rerouted"
max = 220
