foreach lib [split $::env(HANDOFF_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# UNITS
# The sign-off run writes its effective SDC with capacitance in fF and no
# unit line, while the kit's Liberty counts pF, so a tool would read a load
# of 5000 as 5000 pF. The file is read in its own unit and written in pF.
set_cmd_units -capacitance $::env(HANDOFF_SDC_CAP_UNIT)
read_sdc $::env(HANDOFF_SDC_IN)
set_cmd_units -capacitance pF -time ns
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC_OUT)
puts "CONVERTED $::env(HANDOFF_SDC_IN) -> $::env(HANDOFF_SDC_OUT)"
