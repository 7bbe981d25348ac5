# power recovery of lillebaelt_oc: every limit of the 1.05 GHz part, at least 20% less power than release 1.1, and its outline
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "feed_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_feed_gbps"
min = 2400

[[goal]]
figure = "bench_latency_max_cycles"
max = 6

# the outline of release 1.1 (360.3 x 320.5 um), which release 1.2 keeps
[[goal]]
figure = "die_area_um2"
max = 116000

[[goal]]
figure = "die_width_um"
min = 360.2
max = 360.4

[[goal]]
figure = "die_height_um"
min = 320.4
max = 320.6

# at TT over the workload run, 20% below the 302.4 mW of release 1.1
[[goal]]
figure = "power_mw"
max = 241.9
