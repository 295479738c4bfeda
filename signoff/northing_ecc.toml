include = "signoff/northing_ecc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/northing_ecc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/northing_ecc/base/6_final.odb"
gds = "build/flow/results/asap7/northing_ecc/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/northing_ecc.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/northing_ecc.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after global placement"

# test ports in func: timed at core_clk so that the flow also repairs the shift paths
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
