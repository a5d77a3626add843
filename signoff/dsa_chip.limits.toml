kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the estimate of 31,000

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times the workload power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 8.503
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "host_clk"
modes = ["func", "capture", "bist"]
period_ns = 17.006
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "host_clk"
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "link_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "spi_clk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "lnk_*"
modes = ["func", "bist", "capture"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "hst_*"
modes = ["func", "bist", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_link_rate_pct"
min = 99.0

[[goal]]
figure = "bench_pairs_lost"
max = 0

[[goal]]
figure = "bench_drain_cycles_per_word"
max = 4.04

# outline at RTL freeze: the L at 53% utilization (cells and macros over the
# L, one point either side) inside the fixed pad ring
[[goal]]
figure = "die_area_um2"
min = 9.38e6
max = 9.79e6
