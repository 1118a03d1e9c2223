kind = "block"
kit = "asap7"
cells = 48000                  # twice the estimate of 24,000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
# 3% per rail at 1.25 times the streaming power is 2.4% at that power; 0.3 inside a slice
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# the prediction-off streaming workload, with every data macro enabled
workload = "test=stream_nopred"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.5

[[goal]]
figure = "bench_predicted_hit_latency"
max = 6

[[goal]]
figure = "bench_unpredicted_hit_latency"
max = 8

# outline frozen with the RTL: 254.88 x 127.44 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 32482
