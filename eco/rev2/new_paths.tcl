# TIMING OF THE NEW PATHS
# Reads revision 2's final database with one corner's Liberty, the project's
# SDC of one mode (as the sign-off run reads it, with the clocks propagated)
# and the sign-off run's extraction at that corner, and
# writes the worst setup and hold slack at each pin of the used spares: the
# output of each gate, and the data, scan and clock pins of each flop. One
# corner per session (REV2_CORNER, REV2_MODE).
foreach lib $::env(REV2_LIBS) {
  read_liberty $lib
}
read_db $::env(REV2_ODB)
read_sdc $::env(REV2_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REV2_SPEF)
report_worst_slack -max
report_worst_slack -min
set stream [open $::env(REV2_RECORD)]
set used {}
foreach line [split [read $stream] \n] {
  if {[llength $line] == 5 && [string match spare_* [lindex $line 1]]} {
    lappend used [lindex $line 1]
  }
}
close $stream
if {[llength $used] == 0} {
  utl::error FLW 975 "new paths: the record $::env(REV2_RECORD) names no used spare"
}
set out [open $::env(REV2_OUT) w]
puts $out "# mode $::env(REV2_MODE), corner $::env(REV2_CORNER): worst slack in ns at the used spares' pins (eco/rev2/new_paths.tcl)"
puts $out "pin setup hold"
set worst_setup 1e9
set worst_hold 1e9
foreach name [lsort -unique $used] {
  foreach pin [get_pins -quiet $name/*] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name ni {X Y Q Q_N D SCD}} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      puts $out "[get_full_name $pin] $setup $hold"
      continue
    }
    # a pin that no constrained path crosses reads as a huge slack
    if {$setup > 1e6 && $hold > 1e6} {
      puts $out "[get_full_name $pin] untimed untimed"
      continue
    }
    puts $out [format "%s %.3f %.3f" [get_full_name $pin] $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
}
puts $out [format "worst setup %.3f hold %.3f" $worst_setup $worst_hold]
close $out
puts [format "new paths, %s %s: worst setup %.3f ns, hold %.3f ns" $::env(REV2_MODE) $::env(REV2_CORNER) $worst_setup $worst_hold]
