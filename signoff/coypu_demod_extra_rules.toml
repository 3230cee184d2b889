# Coypu-DEMOD base revision sign-off, with the extra DRC rules

include = [
  "signoff/coypu_demod.limits.toml",
  "signoff/coypu_demod_common.toml",
  "signoff/coypu_demod_sources.toml",
]
design = "design.json"
patience = 12

[files]
synth = "build/coypu_demod/synth/coypu_demod.v"
def = "build/coypu_demod/6_final.def"
gds = "build/coypu_demod/6_final.gds"

# The kit's extra DRC rules, for one drc run outside CI and make signoff:
# signoff run signoff/coypu_demod_extra_rules.toml --only drc -j 4 --out build/signoff/coypu_demod_extra_rules
# With -j 4 the drc check runs the extra rules in six parts, four at a time
# (X6, X7, X10); with -j 2 it ran them as one deck on one core, which had not
# ended after two hours (X8, X9).
[decks]
extra_rules = true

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
