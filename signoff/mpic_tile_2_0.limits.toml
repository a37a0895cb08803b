# MPIC solver tile, six-lane derivative (release 2.0): limits of the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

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
