# MPIC top level, six-lane derivative (release 2.0): limits of the specification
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

# Throughput and latency at six lanes, from the bench's sustained workload:
# a batch of 16 pixels every 192 cycles (93.75 Mpixel/s at 1.125 GHz) and a
# latency of at most 200 advancing edges, the same for every batch
[[goal]]
figure = "pixel_rate_mpix_s"
value = "18000.0 / bench_batch_cycles"
min = 93.75

[[goal]]
figure = "latency_cycles"
value = "bench_latency_cycles"
max = 200

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline, fixed at the derivative's floorplan freeze: 601.776 x 277.020 um
# (2.17:1), from the six-lane tile at 58% utilisation after the scan swap,
# channels of at most 10 um and a rectangle of about 2.2:1
[[goal]]
figure = "die_area_um2"
max = 166704
