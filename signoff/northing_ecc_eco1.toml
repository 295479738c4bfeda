include = ["signoff/northing_ecc.limits.toml", "signoff/northing_ecc_common.toml"]
name = "northing_ecc_eco1"
design = "build/eco1/design.json"

# release 1.1: CONTROL[1], a hand ECO on the release 1.0 final database (flow variant eco1)
[files]
synth = "build/flow/results/asap7/northing_ecc/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/northing_ecc/eco1/6_final.odb"
gds = "build/flow/results/asap7/northing_ecc/eco1/6_final.gds"

[frozen]
start = "build/flow/results/asap7/northing_ecc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the signed-off release 1.0 layout: the new cells go into free sites and no release 1.0 cell moves"

# Frozen figures of the ECO. The change needs one register and six gates, and the repairs only
# swap thresholds, so exactly seven cells are added and none is moved or removed. The nets routed
# again are the 22 whose pins change, the 14 whose wires cross a new cell on M1 or M2, and those
# that the router rips up beside them; 100 is under 0.2% of the 58,805 signal nets.
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
