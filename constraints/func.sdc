source constraints/clocks.sdc

# MODE
# Functional operation: the test clock multiplexers pass link_clk and
# spi_sclk, and scan shift is off.
set_case_analysis 0 [get_ports test_mode]
# scan_en is used only while test_mode is 1.
set_case_analysis 0 [get_ports scan_en]

source constraints/board.sdc
source constraints/interfaces.sdc
