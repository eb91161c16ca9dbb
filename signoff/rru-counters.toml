# Counter write ECO on the released database
include = ["signoff/rru.limits.toml", "signoff/rru.power.toml", "signoff/rru.common.toml", "signoff/rru-counters.frozen.toml"]
name = "rru-counters"
design = "eco/counters/design.json"

[vars]
database = "build/eco/counters/flow/results/asap7/rru/counters/6_final.odb"

[files]
synth = "build/eco/counters/flow/results/asap7/rru/base/1_2_yosys.v"
odb = "$database"
gds = "build/eco/counters/flow/results/asap7/rru/counters/6_final.gds"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave samples an address phase on HTRANS[1] alone, the counters take bits 15:0 of a write and the other writable registers bit 0 (Jaslo-RRU interface, AHB-Lite port and Register map)"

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
