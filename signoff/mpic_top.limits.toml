# MPIC top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Clock ports, every mode
[[timing.port]]
name = ["clk", "apb_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Ports, functional mode
[[timing.port]]
name = ["pix_valid", "pix_data", "prior_valid", "prior_data"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["res_valid", "res_data", "pix_ready", "prior_ready"]
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Ports, scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from the bench's sustained workload
[[goal]]
figure = "pixel_rate_mpix_s"
value = "18000.0 / bench_batch_cycles"
min = 72.0

[[goal]]
figure = "latency_overhead_cycles"
value = "bench_latency_cycles - bench_batch_cycles"
max = 8

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline, fixed at RTL freeze: 584.50 x 266.22 um, from the tiles at 58%
# utilisation, channels of at most 10 um and a 2.2:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 155606
