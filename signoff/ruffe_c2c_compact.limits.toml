kind = "block"
kit = "ihp-sg13g2"
cells = 66000                    # twice the planned 33,000

[limits]
ir_drop_pct = 1.6                # 2% at 1.25 times the workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "link_clk"
modes = ["func", "bist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "ofs_clk"
modes = ["func", "bist"]
period_ns = 33.333
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# TEST PORTS
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]

# PIXEL LINK
[[timing.port]]
name = ["link_data*", "link_frame*"]
modes = ["func", "bist"]
input_ns = [2.0, 10.8]

[[timing.port]]
name = "link_pause"
modes = ["func", "bist"]
output_ns = [0.0, 10.8]

# OFFSET PORT
[[timing.port]]
name = ["ofs_data*", "ofs_strobe"]
modes = ["func", "bist"]
output_ns = [0.0, 15.0]

# SPI
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 20.0]

# BOARD
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# THROUGHPUT
[[goal]]
figure = "bench_mpixel_per_s"    # 30 Mpixel/s less 0.3% for the edges of the measured window
min = 29.9
