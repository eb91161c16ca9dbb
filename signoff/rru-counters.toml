# Counter write ECO on the released database
include = ["signoff/rru.limits.toml", "signoff/rru.power.toml", "signoff/rru.common.toml", "signoff/rru-counters.allow.toml",
  "signoff/rru-counters.frozen.toml"]
name = "rru-counters"
design = "eco/counters/design.json"

[vars]
database = "build/eco/counters/flow/results/asap7/rru/counters/6_final.odb"

[files]
synth = "build/eco/counters/flow/results/asap7/rru/base/1_2_yosys.v"
odb = "$database"
gds = "build/eco/counters/flow/results/asap7/rru/counters/6_final.gds"

# ECO targets, derived from the synthesised patch (Jaslo-RRU specification,
# Counter write ECO)
[[goal]]
figure = "cells_added"
min = 2606
max = 2851

[[goal]]
figure = "cells_removed"
min = 260
max = 651

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6520
