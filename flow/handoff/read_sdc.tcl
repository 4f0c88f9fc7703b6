foreach lib [split $::env(HANDOFF_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_sdc $::env(HANDOFF_SDC)
puts "READBACK sdc clocks [llength [all_clocks]]"
puts "READBACK DONE"
