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

# TEST CLOCK FOR HOLD
# Once the trees are built, a second clock on the clk_core pin stands for the
# tester clock of the shift and capture modes. Unlike clk_core it passes the
# test clock multiplexers into the link and SPI trees, so that hold repair
# sees what the test SDC times there and the functional constraints do not:
# paths between the trees, which are crossings in the functional modes, and
# the tester's inputs, 2.0 ns after clk_core at its pin. The clock carries
# hold only. Its setup paths are false, since the 40 ns test period leaves
# them slack, and it has no paths to or from the functional clocks.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_clock -add -name clk_test -period 40.0 [get_ports clk_core]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_test]
  set_input_delay -add_delay -clock clk_test -min 2.0 \
    [get_ports {link_data[*] link_frame[*] spi_cs_n spi_mosi}]
  set_false_path -setup -from [get_clocks clk_test]
  set_false_path -setup -to [get_clocks clk_test]
  set functional_clocks [get_clocks {clk_core link_clk spi_sclk ofs_clk}]
  set_false_path -from [get_clocks clk_test] -to $functional_clocks
  set_false_path -from $functional_clocks -to [get_clocks clk_test]
  set_propagated_clock [all_clocks]
}
