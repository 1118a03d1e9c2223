kind = "block"
kit = "asap7"
cells = 30000                  # twice the estimate of 15,000

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
# 3% per rail at 1.25 times the streaming power is 2.4% at that power; 2.1 from the bumps to the slice pins
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the prediction-off streaming workload; each slice counts with the power of its own run
workload = "test=stream_nopred"

[[goal]]
figure = "bench_predicted_hit_latency"
max = 14

[[goal]]
figure = "bench_unpredicted_hit_latency"
max = 16

[[goal]]
figure = "bench_read_gbps"
min = 16.0

[[goal]]
figure = "bench_write_gbps"
min = 16.0

# outline frozen with the RTL: 576.774 x 577.53 um, eight slices with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 333105
