# Coypu-DEMOD final drop after ECO 1 sign-off

include = [
  "signoff/coypu_demod_rolloff_eco1.limits.toml",
  "signoff/coypu_demod_common.toml",
  "signoff/coypu_demod_sources.toml",
]
design = "design_rolloff_eco1.json"
patience = 3

# The netlist is the patched RTL's synthesis, laid out in the final drop's
# floorplan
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

# ECO 1 takes the final drop's place on the chip: its die, core, ports, pin
# shapes and pin order must be the final drop's as routed, which 'make
# signoff' builds and signs off first
[frozen]
start = "build/coypu_demod_rolloff/6_final.def"
keep = ["outline", "ports", "pins", "pin_order"]
reason = "ECO 1 replaces the final drop on the chip, in its outline and pin order"
