# Coypu-DEMOD speed grade after ECO 2 sign-off: ERROR.START_DISABLED, a
# metal-only change on the grade's routed layout of release 1.3

include = [
  "signoff/coypu_demod_rolloff_175_eco2.limits.toml",
  "signoff/coypu_demod_rolloff_175_common.toml",
  "signoff/coypu_demod_sources.toml",
]
design = "design_rolloff_175_eco2.json"
patience = 3

# The netlist is the synthesis of the grade's RTL with ECO 2's patch; the
# layout is the grade's routed layout of release 1.3 with spare cells joined
[files]
synth = "build/coypu_demod_rolloff_175_eco2/synth/coypu_demod.v"
def = "build/coypu_demod_rolloff_175_eco2/6_final.def"
gds = "build/coypu_demod_rolloff_175_eco2/6_final.gds"

# As in the grade: the extra DRC rules run apart
[decks]
extra_rules = false

# Power on back-to-back A-lines with the roll-off on, after the tables and
# the curve are loaded
[power]
workload = "test=rolloff"
from_ns = "rolloff_from_ns"
to_ns = "rolloff_to_ns"

# The scan converter aligns the depth samples by a fixed latency of 302
# cycles (the specification's interface section), which ECO 2 keeps
[[goal]]
figure = "bench_min_latency_cycles"
min = 302
max = 302

[[goal]]
figure = "bench_max_latency_cycles"
min = 302
max = 302

# ECO 2 changes the grade's routed layout of release 1.3 in Metal1 to Metal3
# with Via1 and Via2 alone. Every cell, fill included, keeps its master and
# place, the clock tree stays, and so does every wire and via on the layers
# above.
[frozen]
start = "build/coypu_demod_rolloff_175/6_final.def"
keep = ["outline", "ports", "pins", "pin_order", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 is a metal-only change on the speed grade's layout of release 1.3, on Metal1 to Metal3 with Via1 and Via2"

# No cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Only the change's own nets are routed again: the 12 that it adds, the 20
# whose pins it changes within Metal3, and the 2 above Metal3 that gain a
# branch (eco/eco2/connections.tcl)
[[goal]]
figure = "nets_rerouted"
max = 34
