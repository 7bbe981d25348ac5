# speed grade of lillebaelt_oc: the main clock at 1.2 GHz, every other clock, budget and bar as for 1.05 GHz
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2.5

# crossings bounded by at most two periods of the 1.2 GHz clock
[timing]
max_delay_ns = 1.666

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW and 1.5 mW per macro at 1.05 GHz with every macro reading every cycle, scaled to 1.2 GHz
[power]
macro_mw.fakeram7_64x256 = 3.43
macro_mw.fakeram7_128x64 = 1.72

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# the neighbours' delays are those of the 1.05 GHz part, in picoseconds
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

# one 2,304-bit set per cycle at 1.2 GHz
[[goal]]
figure = "bench_feed_gbps"
min = 2764

[[goal]]
figure = "bench_latency_max_cycles"
max = 6

# the outline of the 1.05 GHz part (360.3 x 320.5 um), which the grade keeps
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
