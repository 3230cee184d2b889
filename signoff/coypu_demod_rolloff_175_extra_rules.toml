# Coypu-DEMOD speed grade sign-off, with the extra DRC rules

include = [
  "signoff/coypu_demod_rolloff_175.limits.toml",
  "signoff/coypu_demod_rolloff_175_common.toml",
  "signoff/coypu_demod_sources.toml",
]
design = "design_rolloff_175.json"
patience = 12

[files]
synth = "build/coypu_demod_rolloff_175/synth/coypu_demod.v"
def = "build/coypu_demod_rolloff_175/6_final.def"
gds = "build/coypu_demod_rolloff_175/6_final.gds"

# The kit's extra DRC rules, for one drc run outside CI and make signoff:
# signoff run signoff/coypu_demod_rolloff_175_extra_rules.toml --only drc -j 4 --out build/signoff/coypu_demod_rolloff_175_extra_rules
# With -j 4 the drc check runs the extra rules in six parts, four at a time
# (X6, X7, X10); with -j 2 it ran them as one deck on one core, which had not
# ended after two hours (X8, X9).
[decks]
extra_rules = true

# Power on back-to-back A-lines with the roll-off on, after the tables and
# the curve are loaded
[power]
workload = "test=rolloff"
from_ns = "rolloff_from_ns"
to_ns = "rolloff_to_ns"

[[goal]]
figure = "bench_min_latency_cycles"
min = 302
max = 302

[[goal]]
figure = "bench_max_latency_cycles"
min = 302
max = 302
