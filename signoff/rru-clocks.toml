# Macro clock ECO on release 1.1's database
include = ["signoff/rru.limits.toml", "signoff/rru.power.toml", "signoff/rru.common.toml", "signoff/rru-counters.allow.toml"]
name = "rru-clocks"
design = "eco/counters/design.json"

[vars]
database = "build/eco/clocks/flow/results/asap7/rru/clocks/6_final.odb"

[files]
synth = "build/eco/counters/flow/results/asap7/rru/base/1_2_yosys.v"
odb = "$database"
gds = "build/eco/clocks/flow/results/asap7/rru/clocks/6_final.gds"

[frozen]
start = "build/eco/counters/flow/results/asap7/rru/counters/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO adds delay buffers to macro clock branches and hangs clock gates on other nets of the fclk tree, so the tree changes, and repair adds cells where a shifted macro clock breaks a limit; every other cell keeps its place (Jaslo-RRU specification, Macro clock ECO)"
except = [
  # resized by the first timing round's setup repair, and legalised one row up
  '_72487_',
]

# ECO targets (Jaslo-RRU specification, Macro clock ECO)
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 5
