# PIXEL LINK
# Port budgets count from the clock edge at its pin, so the clock tree's
# insertion delay is part of every port path.
set link_inputs [get_ports {link_data[*] link_frame[*]}]
set_input_delay -clock link_clk -max 10.8 $link_inputs
set_input_delay -clock link_clk -min 2.0 $link_inputs
set_output_delay -clock link_clk -max 10.8 [get_ports link_pause]
set_output_delay -clock link_clk -min 0.0 [get_ports link_pause]

# OFFSET PORT
set offset_outputs [get_ports {ofs_data[*] ofs_strobe}]
set_output_delay -clock ofs_clk -max 15.0 $offset_outputs
set_output_delay -clock ofs_clk -min 0.0 $offset_outputs

# The port registers load in the core cycle after ofs_clk rises, so data
# launched there is captured at the next ofs_clk rise, three core cycles
# later. Without this the timer pairs the launch just before that rise.
set_multicycle_path 3 -setup -start -from [get_clocks clk_core] -to $offset_outputs
# The data must hold through the ofs_clk rise one core cycle before its
# launch. A hold multiplier of 2 would check it against the rise at the
# launch edge itself, which the port registers never use.
set_multicycle_path 3 -hold -start -from [get_clocks clk_core] -to $offset_outputs

# SPI
# A mode-0 host changes spi_mosi and spi_cs_n after the falling edge of
# spi_sclk, and the chip samples them on the rising edge.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -max 20.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# HOST AND BIST STATUS
# irq is a level for a host on its own clock, and the BIST status is static
# once bist_done is set, so these outputs get a bound instead of a budget.
set status_outputs [get_ports {irq bist_done bist_fail[*]}]
set_max_delay 8.0 -ignore_clock_latency -to $status_outputs
# No hold requirement exists at an asynchronous receiver.
set_false_path -hold -to $status_outputs

# RESET
# rst_n asserts asynchronously and is released through synchronizers in
# clk_core and link_clk, and directly in the SPI domain while spi_sclk is idle.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# The release is resynchronized or waits for an idle clock, so hold does not apply.
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# The FIFO write pointer crosses in Gray code through two-flop synchronizers,
# and its entries are read only after their pointer has crossed.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk_core]
# Synchronized crossing, so hold between the asynchronous clocks does not apply.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk_core]
# The FIFO read pointer and the link reset release cross through synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks link_clk]
# Synchronized crossing, so hold between the asynchronous clocks does not apply.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks link_clk]
# The SPI request toggle crosses through a synchronizer, and its address and
# write data are held until the core has seen it.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
# Synchronized crossing, so hold between the asynchronous clocks does not apply.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]
# The acknowledge toggle crosses back through a synchronizer, and the read
# data is held until the SPI side has seen it.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
# Synchronized crossing, so hold between the asynchronous clocks does not apply.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]
