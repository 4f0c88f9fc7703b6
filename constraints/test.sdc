if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {shift capture}} {
  error "test.sdc: set SIGNOFF_MODE to shift or capture"
}
set test_mode_name $::env(SIGNOFF_MODE)

# TESTER CLOCK
# In test mode clk_core reaches every register, through the test clock
# multiplexers for the link and SPI trees.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# MODE
# test_mode selects the test clocks, the reset bypass and the scan outputs.
set_case_analysis 1 [get_ports test_mode]
if {$test_mode_name eq "shift"} {
  # Shift holds every scan flop on its scan input.
  set_case_analysis 1 [get_ports scan_en]
}

source constraints/board.sdc

# TESTER PORTS
# The tester drives and samples every port against clk_core at its pad.
set test_inputs [get_ports {link_data[*] link_frame[*] spi_cs_n spi_mosi}]
if {$test_mode_name eq "capture"} {
  lappend test_inputs {*}[get_ports scan_en]
}
set_input_delay -clock clk_core -max 10.0 $test_inputs
set_input_delay -clock clk_core -min 2.0 $test_inputs
set test_outputs [all_outputs]
set_output_delay -clock clk_core -max 10.0 $test_outputs
set_output_delay -clock clk_core -min 0.0 $test_outputs

# RESET
# In test mode rst_n bypasses the synchronizers and reaches the registers
# directly. It is asynchronous to clk_core, so it is bounded as in the
# functional modes.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous input, so hold does not apply.
set_false_path -hold -from [get_ports rst_n]
