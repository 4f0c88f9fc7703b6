# SDC READ-BACK
# Reads one mode's hand-off SDC with the kit's Liberty, as a tool at chip
# integration would, and prints what the timer holds: each clock's period,
# each output's load in fF, and the external delays of the ports in
# HANDOFF_SDC_PORTS. summary.py compares them with the specification's
# figures, so a value read in the wrong unit fails there.
foreach lib [split $::env(HANDOFF_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_sdc $::env(HANDOFF_SDC)
puts "READBACK sdc clocks [llength [all_clocks]]"

# EXTERNAL DELAYS
# The 'external delay' line of the worst path through the port, and the
# edge of the clock that the delay counts from. An output's line carries the
# delay with its sign turned, as the required time does.
foreach port_name [split $::env(HANDOFF_SDC_PORTS)] {
  set port [get_ports $port_name]
  set direction [get_property $port direction]
  foreach delay {min max} {
    sta::redirect_string_begin
    if {$direction eq "input"} {
      report_checks -from $port -path_delay $delay -format full -digits 4
    } else {
      report_checks -to $port -path_delay $delay -format full -digits 4
    }
    set text [sta::redirect_string_end]
    set value none
    set edge none
    foreach line [split $text "\n"] {
      if {$edge eq "none" && [regexp {clock \S+ \((rise|fall) edge\)} $line -> found_edge]} {
        set edge $found_edge
      }
      if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^]?\s*(input|output) external delay} $line -> found kind]} {
        set value [expr {$kind eq "output" ? -$found : $found}]
        break
      }
    }
    puts "READBACK sdc_delay $port_name $direction $delay $value $edge"
  }
}

# CLOCK PERIODS
# Read after the reports, so that generated clocks have their periods.
foreach clock [all_clocks] {
  puts "READBACK sdc_clock [get_name $clock] [get_property $clock period]"
}

# LOADS
foreach port [all_outputs] {
  puts "READBACK sdc_load [get_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]"
}
puts "READBACK DONE"
