include = ["signoff/northing_ecc.limits.toml", "signoff/northing_ecc_common.toml"]
design = "design.json"

# the flow variant whose results are judged, as in make FLOW_VARIANT=...
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/northing_ecc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/northing_ecc/$variant/6_final.odb"
gds = "build/flow/results/asap7/northing_ecc/$variant/6_final.gds"
