foreach lib [split $::env(HANDOFF_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation
puts "READBACK spef_nets [llength [get_nets *]]"

# UNANNOTATED DRIVERS
# A driver is left out of the SPEF when its net has no load (spare and
# clock-load cells) or when the net only meets pad pins, which abut without
# a wire. Any other unannotated driver is a fault of the view.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unloaded 0
set padded 0
set other {}
set listing 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {[string match "Found*" $name]} {
    set listing [string match "*unannotated drivers.*" $name]
    set listing [expr {$listing && ![string match "*partially*" $name]}]
    continue
  }
  if {!$listing || $name eq ""} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set net [get_nets -quiet $name]
    set driver {}
  } else {
    set driver [sta::find_pin $name]
    set net [get_nets -quiet -of_objects $driver]
  }
  set loads {}
  if {[llength $net] && $net ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {$pin ne $driver} {
        lappend loads $pin
      }
    }
  }
  if {![llength $loads]} {
    incr unloaded
    continue
  }
  set inside 0
  foreach pin $loads {
    set cell [get_property [$pin instance] ref_name]
    if {![string match sg13g2_IOPad* $cell] && ![string match bondpad* $cell]} {
      set inside 1
    }
  }
  if {$inside} {
    lappend other $name
  } else {
    incr padded
  }
}
puts "READBACK spef_drivers without_load $unloaded on_pads_only $padded other [llength $other]"
foreach name [lrange $other 0 9] {
  puts "unannotated driver with a load inside the core: $name"
}
puts "READBACK DONE"
