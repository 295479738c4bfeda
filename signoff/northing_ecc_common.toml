# settings shared by release 1.0 and its ECO: supply bumps, macros, modes, scan, port budgets, crossings

# IR drop: the chip grid feeds each rail through bumps on the M9 straps, modelled as points 40 um apart
# along every strap of the rail (straps 21.6 um apart)
[power]
mode = "func"
sources.VDD = [
  ["M9", 16.96, 25.0], ["M9", 16.96, 65.0], ["M9", 16.96, 105.0], ["M9", 16.96, 145.0],
  ["M9", 38.56, 25.0], ["M9", 38.56, 65.0], ["M9", 38.56, 105.0], ["M9", 38.56, 145.0],
  ["M9", 60.16, 25.0], ["M9", 60.16, 65.0], ["M9", 60.16, 105.0], ["M9", 60.16, 145.0],
  ["M9", 81.76, 25.0], ["M9", 81.76, 65.0], ["M9", 81.76, 105.0], ["M9", 81.76, 145.0],
  ["M9", 103.36, 25.0], ["M9", 103.36, 65.0], ["M9", 103.36, 105.0], ["M9", 103.36, 145.0]
]
sources.VSS = [
  ["M9", 6.16, 25.0], ["M9", 6.16, 65.0], ["M9", 6.16, 105.0], ["M9", 6.16, 145.0],
  ["M9", 27.76, 25.0], ["M9", 27.76, 65.0], ["M9", 27.76, 105.0], ["M9", 27.76, 145.0],
  ["M9", 49.36, 25.0], ["M9", 49.36, 65.0], ["M9", 49.36, 105.0], ["M9", 49.36, 145.0],
  ["M9", 70.96, 25.0], ["M9", 70.96, 65.0], ["M9", 70.96, 105.0], ["M9", 70.96, 145.0],
  ["M9", 92.56, 25.0], ["M9", 92.56, 65.0], ["M9", 92.56, 105.0], ["M9", 92.56, 145.0],
  ["M9", 114.16, 25.0], ["M9", 114.16, 65.0], ["M9", 114.16, 105.0], ["M9", 114.16, 145.0]
]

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

# clock-domain crossings, as the specification lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_pace.pace_gray", "u_regs.access_ack_toggle", "u_ring.access_request_toggle"]
reason = "pacing count as a Gray bus into core_clk, and the ring request and acknowledge toggles, each through a two-stage sync_cell"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock.u_core_reset.u_release.q", "u_clock.u_core_reset.u_release.sync_stage1"]
modes = ["func"]
reason = "asynchronous assertion of the core reset, released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock.u_ring_reset.u_release.q", "u_clock.u_ring_reset.u_release.sync_stage1"]
modes = ["func"]
reason = "asynchronous assertion of the ring reset, released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["u_clock.u_ref_reset.u_release.q", "u_clock.u_ref_reset.u_release.sync_stage1"]
modes = ["func"]
reason = "asynchronous assertion of the pacing reset, released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_clock.u_core_reset.reset"]
to = ["u_clock.u_core_reset_to_ring.sync_stage1"]
modes = ["func"]
reason = "core reset state (raw reset or synchronous reset) carried into ring_clk through a sync_cell"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "u_clock.u_ring_reset.reset"]
to = ["u_clock.u_ring_reset_to_core.sync_stage1"]
modes = ["func"]
reason = "ring reset state carried into core_clk through a sync_cell"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n", "u_clock.u_ref_reset.reset"]
to = ["u_clock.u_ref_reset_to_core.sync_stage1"]
modes = ["func"]
reason = "pacing reset state carried into core_clk through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_addr", "u_ring.access_write", "u_ring.access_wdata"]
reason = "access command held by the ring node from its request toggle until the acknowledge, sampled in core_clk only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
reason = "read data held by the register block from before its acknowledge toggle, sampled in ring_clk only after the synchronized acknowledge"
