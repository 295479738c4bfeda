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
