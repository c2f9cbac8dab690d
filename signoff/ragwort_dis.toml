# Ragwort-DIS sign-off configuration
include = ["signoff/ragwort_dis.limits.toml", "signoff/ragwort_dis.power.toml", "signoff/ragwort_dis.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/7_eco.odb"
gds = "build/flow/7_eco.gds"
