read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set top [$block getName]

# MASTERS BY KIND
# Fill, decap, pad fillers and corners have no signal pin and stay out of the
# logical netlist. The supply netlist keeps them for LVS.
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
set physical_count 0
dict for {name count} $used {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
    incr physical_count $count
  }
}

# NETLISTS
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# STUBS FOR THE READ-BACK
# Yosys reads the kit's Liberty without supply pins, so the supply netlist is
# read against an empty module for every master, with its LEF pins. Masters
# without a Liberty view (bond pads, pad-ring corners and fillers) get one for
# the logical netlist too.
set all_stubs [open $work/stubs_all.v w]
set bare_stubs [open $work/stubs_bare.v w]
foreach lib [split $::env(HANDOFF_LIBS)] {
  read_liberty $lib
}
dict for {name count} $used {
  set master [[ord::get_db] findMaster $name]
  set ports {}
  foreach pin [$master getMTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$pin getName] -> base bit]} {
      dict lappend ports $base $bit
    } else {
      dict set ports [$pin getName] {}
    }
  }
  set names {}
  set lines {}
  dict for {port bits} $ports {
    set port [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $port] ? $port : "\\$port "}]
    lappend names $port
    if {[llength $bits]} {
      lappend lines "  inout \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $port;"
    } else {
      lappend lines "  inout $port;"
    }
  }
  set text "(* blackbox *)\nmodule $name ([join $names {, }]);\n[join $lines \n]\nendmodule\n"
  puts $all_stubs $text
  if {![llength [get_lib_cells -quiet */$name]] && $name ni $physical} {
    puts $bare_stubs $text
  }
}
close $all_stubs
close $bare_stubs

# EXPECTED COUNTS
set signal_bits 0
set supply_bits 0
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    incr supply_bits
  } else {
    incr signal_bits
  }
}
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set expected [open $work/expected.txt w]
puts $expected "top $top"
puts $expected "instances [llength [$block getInsts]]"
puts $expected "logical_instances [expr {[llength [$block getInsts]] - $physical_count}]"
puts $expected "signal_ports $signal_bits"
puts $expected "supply_ports $supply_bits"
puts $expected "nets [llength [$block getNets]]"
puts $expected "die_um [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]"
close $expected
puts "physical-only masters left out of $top.v: [join $physical { }]"
puts "VIEWS WRITTEN"
