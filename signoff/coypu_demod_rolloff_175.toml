# Coypu-DEMOD speed grade sign-off: ECO 1's function at 175 MHz in the final
# drop's outline and pins

include = [
  "signoff/coypu_demod_rolloff_175.limits.toml",
  "signoff/coypu_demod_rolloff_175_common.toml",
  "signoff/coypu_demod_sources.toml",
]
design = "design_rolloff_175.json"
patience = 3

# The netlist is the synthesis of the grade's own RTL; the layout is the
# grade's own, in the final drop's floorplan
[files]
synth = "build/coypu_demod_rolloff_175/synth/coypu_demod.v"
def = "build/coypu_demod_rolloff_175/6_final.def"
gds = "build/coypu_demod_rolloff_175/6_final.gds"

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
# cycles (the specification's interface section), which the grade keeps
[[goal]]
figure = "bench_min_latency_cycles"
min = 302
max = 302

[[goal]]
figure = "bench_max_latency_cycles"
min = 302
max = 302

# The grade drops into the final drop's place on the chip: its die, ports,
# pin shapes and pin order are the final drop's as routed
[frozen]
start = "build/coypu_demod_rolloff/6_final.def"
keep = ["outline", "ports", "pins", "pin_order"]
reason = "the speed grade takes the final drop's place on the chip, with the same outline, pins and pin order"
