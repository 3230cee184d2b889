# Coypu-DEMOD base revision sign-off

include = [
  "signoff/coypu_demod.limits.toml",
  "signoff/coypu_demod_common.toml",
  "signoff/coypu_demod_sources.toml",
]
design = "design.json"
patience = 3

[files]
synth = "build/coypu_demod/synth/coypu_demod.v"
def = "build/coypu_demod/6_final.def"
gds = "build/coypu_demod/6_final.gds"

# The kit's extra DRC rules run on one core: their first deck had not ended
# after 100 minutes on this 5.5 mm2 block. A release of over 10,000 cells
# leaves them out as well.
[decks]
extra_rules = false

# Power on the sustained workload, after the tables are loaded
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# The scan converter aligns the depth samples by a fixed latency of 302
# cycles (the specification's interface section): hold both bench figures
# there, so that a change to the pipeline of either revision fails sign-off
[[goal]]
figure = "bench_min_latency_cycles"
min = 302
max = 302

[[goal]]
figure = "bench_max_latency_cycles"
min = 302
max = 302
