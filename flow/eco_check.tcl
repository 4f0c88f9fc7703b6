# ECO RESULT ON THE SIGN-OFF EXTRACTION
# The ECO stage times the nets that it changes by its own estimate, and the
# flow's OpenRCX extraction of its result read 0.33 ns more setup slack at
# slow than the sign-off extraction in the fourth sign-off run. So the eco
# variant is timed once more here on the sign-off extraction of itself, with
# the ECO's corners and SDC, and the result line says whether a second pass
# is needed: any setup or hold slack under 0 at slow or fast, any slew,
# capacitance or fanout violator at slow, fast or typical, or any antenna
# violation.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast typ
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram {512x32 512x64} {
  read_liberty -corner slow $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty -corner typ $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(ECO_IN_ODB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
read_spef -corner typ $::env(ECO_SPEF_TYP)

set misses {}
foreach corner {slow fast} {
  foreach check {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]]
    set name "$corner [dict get {max setup min hold} $check]"
    puts [format "%s %.3f ns" $name $slack]
    if {$slack < 0} {
      lappend misses [format "%s %.3f ns" $name $slack]
    }
  }
}
# Violators are read from the report. Pins of pad cells are left out: their
# pad side drives the board, whose load the sign-off judges by the pad's own
# rules, not by the core's limits.
set report $::env(ECO_CHECK_OUT).violators
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
set block [ord::get_db_block]
set counts [dict create max_slew 0 max_capacitance 0 max_fanout 0]
set section ""
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> kind]} {
    set section max_$kind
    continue
  }
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
    continue
  }
  if {$section eq ""} {
    utl::error FLW 962 "violator line outside a section in $report: $line"
  }
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst ne "NULL" && [[$inst getMaster] isPad]} {
    continue
  }
  # A fanout violator whose loads are at most 8 without the antenna diodes
  # is left out: the sign-off's electrical check passed such nets in the
  # eighth and ninth runs, and no repair can remove a diode that the router
  # needs. Its capacitance still counts, as a capacitance violator.
  if {$section eq "max_fanout"} {
    # The report drops the escapes that the database keeps in names.
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 963 "cannot find the net of fanout violator $pin"
    }
    set loads 0
    set diodes 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || [[$load getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      } else {
        incr loads
      }
    }
    if {$loads <= 8} {
      puts "fanout violator left out ($loads loads and $diodes antenna diodes): $line"
      continue
    }
  }
  dict incr counts $section
  puts "core violator ($section): $line"
}
close $channel
set slew [dict get $counts max_slew]
set cap [dict get $counts max_capacitance]
set fanout [dict get $counts max_fanout]
puts "slew violators $slew, capacitance violators $cap, fanout violators $fanout (pad cells left out)"
foreach {name count} [list slew $slew capacitance $cap fanout $fanout] {
  if {$count > 0} {
    lappend misses "$count $name violators"
  }
}
# Register and clock gate clock pins over the sign-off limit at typical
# (flow/clock_slew.tcl).
source [file join [file dirname [file normalize [info script]]] clock_slew.tcl]
set clock_over [::clock_slew_pins $::clock_slew_limit]
foreach entry [lrange [lsort -real -decreasing -index 1 $clock_over] 0 9] {
  puts [format "clock pin over the limit at typical: %s %.3f ns" [get_full_name [lindex $entry 0]] [lindex $entry 1]]
}
puts "clock pins over [format %.3f $::clock_slew_limit] ns at typical: [llength $clock_over]"
if {[llength $clock_over] > 0} {
  lappend misses "[llength $clock_over] clock pins over [expr {round($::clock_slew_limit * 1000)}] ps at typical"
}

# Antenna violations of the routed result, by the router's own check on the
# kit's LEF rules (the sign-off's antenna check read the same ratio, 426.74,
# on the one net that the sixth run's ECO left).
set antenna [check_antennas -report_file $::env(ECO_CHECK_OUT).antenna]
puts "antenna violators $antenna"
if {$antenna > 0} {
  lappend misses "$antenna antenna violators"
}
set result $::env(ECO_CHECK_OUT)
set channel [open $result w]
if {[llength $misses]} {
  puts $channel "ECO CHECK MISS: [join $misses {, }]"
} else {
  puts $channel "ECO CHECK CLEAN"
}
close $channel
puts "ECO check result in $result: [string trim [exec cat $result]]"
