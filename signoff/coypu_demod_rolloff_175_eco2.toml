# Coypu-DEMOD speed grade after ECO 2 sign-off: ERROR.START_DISABLED

include = [
  "signoff/coypu_demod_rolloff_175_eco2.limits.toml",
  "signoff/coypu_demod_rolloff_175_common.toml",
  "signoff/coypu_demod_sources.toml",
]
design = "design_rolloff_175_eco2.json"
patience = 3

# The netlist is the synthesis of the grade's RTL with ECO 2's patch, laid
# out in the grade's floorplan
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

# ECO 2 takes the grade's place on the chip: its die, core, ports, pin
# shapes and pin order must be the grade's as routed, which 'make signoff'
# builds and signs off first
[frozen]
start = "build/coypu_demod_rolloff_175/6_final.def"
keep = ["outline", "ports", "pins", "pin_order"]
reason = "ECO 2 replaces the speed grade on the chip, in its outline and pin order"
