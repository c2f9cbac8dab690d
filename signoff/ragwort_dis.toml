# Ragwort-DIS sign-off configuration: release 1.2, the change list of
# eco/data_ack on release 1.1's routed database
include = ["signoff/ragwort_dis.limits.toml", "signoff/ragwort_dis.power.toml", "signoff/ragwort_dis.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/data_ack/ragwort_dis.odb"
gds = "build/eco/data_ack/ragwort_dis.gds"

# Release 1.1's routed database, rebuilt by make base
[frozen]
start = "build/base/build/flow/7_eco.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_g25_sdfrbpq_1_0"]
reason = "release 1.2 changes wires and vias only, so every layer below Metal1 stays as released; the DATA_ACK register is a spare flop that joins a clock leaf"
