# hiz_slice: the culling slice, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 52000                  # twice the estimate of 26,000

[limits]
ir_drop_pct = 0.75             # the slice's share of 3% per rail; the top holds 2.25%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_256x32 = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "cull_rate_per_lane"
value = "bench_cull_pixels_per_cycle / bench_query_lanes"
min = 256

[[goal]]
figure = "bench_latency_cycles"
max = 7

[[goal]]
figure = "die_area_um2"        # the outline at 52% starting utilization, 1.5:1, set at RTL freeze
max = 31000
