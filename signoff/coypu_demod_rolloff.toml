# Coypu-DEMOD final drop sign-off

include = [
  "signoff/coypu_demod_rolloff.limits.toml",
  "signoff/coypu_demod_common.toml",
  "signoff/coypu_demod_sources.toml",
]
design = "design_rolloff.json"
patience = 3

[files]
synth = "build/coypu_demod_rolloff/synth/coypu_demod.v"
def = "build/coypu_demod_rolloff/6_final.def"
gds = "build/coypu_demod_rolloff/6_final.gds"

# Power on back-to-back A-lines with the roll-off on, after the tables and
# the curve are loaded
[power]
workload = "test=rolloff"
from_ns = "rolloff_from_ns"
to_ns = "rolloff_to_ns"
