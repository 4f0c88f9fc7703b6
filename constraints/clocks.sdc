# CORE CLOCK
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# LINK CLOCK
create_clock -name link_clk -period 16.667 [get_ports link_clk]
set_clock_uncertainty -setup 0.5 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# SPI CLOCK
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# OFFSET PORT CLOCK
# Forwarded clk_core/4, defined on the output port so that the offset data is
# timed against the clock as it leaves the chip.
# Its master is named, since the flow adds a test clock on the same pin.
create_generated_clock -name ofs_clk -source [get_ports clk_core] -master_clock [get_clocks clk_core] \
  -divide_by 4 [get_ports ofs_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ofs_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ofs_clk]
