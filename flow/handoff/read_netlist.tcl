yosys -import

set work $::env(HANDOFF_WORK)
set file [open $work/expected.txt]
set expected {}
foreach line [split [string trim [read $file]] \n] {
  dict set expected [lindex $line 0] [lrange $line 1 end]
}
close $file
set top [dict get $expected top]

# LOGICAL NETLIST
# The kit's cells come from their Liberty, and bond pads from an empty module.
foreach lib [split $::env(HANDOFF_LIBS)] {
  read_liberty -lib $lib
}
read_verilog -lib $work/stubs_bare.v
read_verilog $::env(HANDOFF_NETLIST)
hierarchy -check -top $top
splitnets -ports
select -assert-count [dict get $expected logical_instances] $top/t:*
select -assert-count [dict get $expected signal_ports] $top/x:*
puts "READBACK netlist cells [dict get $expected logical_instances] ports [dict get $expected signal_ports]"

# SUPPLY NETLIST
design -reset
read_verilog -lib $work/stubs_all.v
read_verilog $::env(HANDOFF_PG_NETLIST)
hierarchy -check -top $top
splitnets -ports
set ports [expr {[dict get $expected signal_ports] + [dict get $expected supply_ports]}]
select -assert-count [dict get $expected instances] $top/t:*
select -assert-count $ports $top/x:*
puts "READBACK pg_netlist cells [dict get $expected instances] ports $ports"
