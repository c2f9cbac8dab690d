# Sign-off of release 2.0's metal-only revision bump to 0x0201, on the copy
# that make functional-eco writes from 2.0's database. Release 2.1 has 0x0201
# in its RTL, so this runs only at commit 2287b0c (make late-change).
include = ["signoff/ragwort_dis.limits.toml", "signoff/ragwort_dis.power.toml", "signoff/ragwort_dis.common.toml"]
name = "ragwort_dis"
design = "build/eco/revision_0201/design.json"

[files]
synth = "build/eco/revision_0201/build/flow/1_synth.v"
odb = "build/eco/revision_0201/ragwort_dis.odb"
gds = "build/eco/revision_0201/ragwort_dis.gds"

[frozen]
start = "build/flow/7_eco.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the revision bump changes wires and vias only, so every layer below Metal1 stays as released"

# A metal-only change adds, moves and resizes no cell. The command counts
# the tie cell that takes over the bit's net as added and the one that it
# leaves as removed, though both stay where they were (frozen placement and
# base layers), so the one bit gives one.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
