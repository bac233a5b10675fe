# Bislig-DTL top level at 128 lags per partition: the specification's targets
kind = "block"
kit = "ihp-sg13g2"

# Top-level cells of its own, without the partitions: twice the 15,000 estimate
cells = 30000

[limits]
# Static drop per rail at the top; the partition holds the other 1.5% of 3%
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# West stream inputs
[[timing.port]]
name = ["w_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

# East stream outputs
[[timing.port]]
name = ["e_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

# APB4 on the north edge, 10 ns of the 20 ns period
[[timing.port]]
name = ["p*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# South edge test ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every port in scan shift, 10 ns of the 40 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: 1,024 sign products per cycle, gap-free
[[goal]]
figure = "bench_sign_products_per_cycle"
min = 1024

[[goal]]
figure = "gap_free_ratio"
value = "bench_sign_products_per_cycle / (8 * bench_lags_per_partition)"
min = 1.0
max = 1.0

[[goal]]
figure = "bench_lags_per_partition"
min = 128
max = 128

# Fixed latencies
[[goal]]
figure = "bench_max_ref_latency_cycles"
max = 9

[[goal]]
figure = "fb_latency_above_ref_cycles"
value = "bench_max_fb_latency_cycles - bench_min_ref_latency_cycles"
min = 0
max = 0

[[goal]]
figure = "fb_latency_below_ref_cycles"
value = "bench_max_ref_latency_cycles - bench_min_fb_latency_cycles"
min = 0
max = 0

[[goal]]
figure = "bench_max_loop_update_cycles"
max = 18

# Outline: four 128-lag partitions in a row with their channels, and the north strip, about 2.5:1
[[goal]]
figure = "die_area_um2"
max = 6650000

# Design rule decks, with the density rules on the filled layout
[decks]
density = true
