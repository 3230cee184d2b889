# Coypu-DEMOD compact derivative sign-off: ECO 1's netlist laid out afresh in
# a die of at most 5.0 mm2

include = [
  "signoff/coypu_demod_rolloff_compact.limits.toml",
  "signoff/coypu_demod_common.toml",
  "signoff/coypu_demod_rolloff_compact_sources.toml",
]
design = "design_rolloff_compact.json"
patience = 3

# The netlist is ECO 1's synthesis of the patched RTL; the layout is the
# derivative's own
[files]
synth = "build/coypu_demod_rolloff_eco1/synth/coypu_demod.v"
def = "build/coypu_demod_rolloff_compact/6_final.def"
gds = "build/coypu_demod_rolloff_compact/6_final.gds"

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
# cycles (the specification's interface section), which the derivative keeps
[[goal]]
figure = "bench_min_latency_cycles"
min = 302
max = 302

[[goal]]
figure = "bench_max_latency_cycles"
min = 302
max = 302

# The derivative takes the final drop's place in a chip with a smaller
# outline: its ports and their order along each edge are the final drop's
# as routed, while the outline and the pins' positions are its own
[frozen]
start = "build/coypu_demod_rolloff/6_final.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative keeps the final drop's ports and pin order on the same edges in a smaller outline, so that a chip can take either block with the same wiring order"
