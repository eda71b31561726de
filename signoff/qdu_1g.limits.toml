# Kythira-QDU 1 GHz speed grade: sign-off limits, from the block's requirements
# with the core clock at 1.0 ns. Every other limit is the 800 MHz block's.
kind = "block"
kit = "asap7"

# Planned size: about 48,000 placed cells; the bar is twice that estimate.
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static power of the memories, counted for IR drop
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

# Clocks by mode. The core clock runs at 1 GHz; the uncertainty is the block's
# absolute figure (35 ps setup, 8 ps hold) and does not scale with the period.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets in functional mode. The core links keep the share of the core
# period that the requirements give them at 800 MHz (quad input 500 of 1250 ps,
# warp output and completion input 625, grant output 560), since the rasterizer
# and the shader array run on the same core clock. APB keeps 4.0 ns on its own
# 100 MHz clock.
[[timing.port]]
name = "quad_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "warp_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cmpl_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "grant_*"
modes = ["func"]
input_pct = [0.0, 44.8]
output_pct = [0.0, 44.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan shift: every port against the 100 MHz shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained rate and latencies in core cycles, from the testbench's FIGURE lines.
# The rasterizer's and shader array's queue depths count in cycles, so the
# bounds hold at any core clock.
[[goal]]
figure = "bench_quads_per_cycle"
min = 4.0

[[goal]]
figure = "bench_fill_latency_cycles"
max = 8

[[goal]]
figure = "bench_grant_latency_cycles"
max = 7

# The worst fill without contention (a warp's halves from groups n and n+2 with a
# pause in the input) takes one edge more than the one-pair case that the bench
# times back to back, and it must stay within 8.
[[goal]]
figure = "bench_fill_latency_one_pair_cycles"
max = 7

# The speed grade keeps the 800 MHz block's outline: the 3:2 rectangle that 53%
# starting utilization gave (32,869 um2 die), within 2% below and 1% above
[[goal]]
figure = "die_area_um2"
min = 32200
max = 33200

# Rate on scattered quads, from release 5.0: the eight-bank release path keeps up
# with the front end (about 2.3 quads a cycle with the single read of a one-group warp)
[[goal]]
figure = "bench_scattered_quads_per_cycle"
min = 2.1
