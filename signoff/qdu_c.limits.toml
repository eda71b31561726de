# Kythira-QDU compact derivative sign-off limits: the block's requirements at 800 MHz
# on an outline 15% smaller than release 2.0's.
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

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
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

# Port budgets in functional mode, each way on the link's own clock
[[timing.port]]
name = "quad_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "warp_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cmpl_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "grant_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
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

# Sustained rate and latencies, from the testbench's FIGURE lines
[[goal]]
figure = "bench_quads_per_cycle"
min = 4.0

[[goal]]
figure = "bench_fill_latency_cycles"
max = 8

[[goal]]
figure = "bench_grant_latency_cycles"
max = 7

[[goal]]
figure = "bench_fill_latency_one_pair_cycles"
max = 7

# Outline of the compact derivative: at most 85% of release 2.0's 32,869 um2 die
[[goal]]
figure = "die_area_um2"
max = 28000

# Rate on scattered quads, from release 5.0: the eight-bank release path keeps up
# with the front end (about 2.3 quads a cycle with the single read of a one-group warp)
[[goal]]
figure = "bench_scattered_quads_per_cycle"
min = 2.1
