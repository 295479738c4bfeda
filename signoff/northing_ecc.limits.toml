kind = "block"
kit = "asap7"
# ceiling at twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_64x64 = 3.0
fakeregfile_32x46 = 3.0

[timing]
# one core_clk period on every crossing, so the Gray bus settles within a cycle
max_delay_ns = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "ring_clk", "ref_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# host ports, transaction layer abuts
[[timing.port]]
name = ["m2s_*", "s2m_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# DRAM controller ports, across the channel
[[timing.port]]
name = ["dram_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan shift, every port at the tester's 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and test ports in func
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_gbytes_per_s"
min = 64.0

[[goal]]
figure = "bench_max_empty_read_latency_cycles"
max = 6

# outline of the frozen design at the starting utilization of 54%, within 1%
[[goal]]
figure = "die_area_um2"
min = 20720
max = 21140
