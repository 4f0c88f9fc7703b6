source constraints/clocks.sdc
source constraints/board.sdc
source constraints/interfaces.sdc

# TEST INPUTS
# Left free instead of held by case analysis, so that placement and repair
# also see the shift paths.
set_input_delay -clock clk_core -max 10.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 2.0 [get_ports scan_en]
# scan_en has 10 ns of the 40 ns test period. The flow times it at the
# functional period, so it gets four core cycles for setup.
set_multicycle_path 4 -setup -from [get_ports scan_en]
# Hold stays at the launch edge.
set_multicycle_path 3 -hold -from [get_ports scan_en]
# In test mode the link and SPI registers run on clk_core, and the test SDC
# times scan_en to them there. Against their functional clocks here the
# path would be a false crossing.
set_false_path -from [get_ports scan_en] -to [get_clocks {link_clk spi_sclk}]
# test_mode is static and held by case analysis in every sign-off mode. The
# flow leaves it free only so that both branches of its multiplexers are
# placed and repaired, so its own paths carry no requirement.
set_false_path -from [get_ports test_mode]

# TEST CLOCK BRANCHES
# With test_mode free, clk_core would also reach the link and SPI trees and
# take on the crossing bounds of those domains, against port budgets that
# hold only in the functional modes. The test SDC times these trees on
# clk_core instead.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] \
  [get_pins {u_core.u_clkrst.u_link_clk_mux.u_cell/A1 u_core.u_clkrst.u_spi_clk_mux.u_cell/A1}]
