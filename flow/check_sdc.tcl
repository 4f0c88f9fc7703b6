# NAMES THAT MATCH NOTHING
# Every "not found" warning from the SDC commands is counted while the
# constraints are read.
set ::unmatched_names 0
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    incr ::unmatched_names
  }
  ::sta::sta_warn_reported $id $message
}

# LIBRARIES AND DATABASE
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(FLOW_ODB)
# The constraints are read as sign-off reads them, with the tree taken as
# built, so that a forwarded clock's port counts as a clock.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# TIMING SETUP
# Arguments: no input delay, no output delay, multiple clocks, no clock,
# unconstrained endpoints, loops, generated clocks.
# The port of a forwarded clock is its clock's source, not an endpoint
# without a constraint, as sign-off counts it.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set problems {}
foreach problem [sta::check_timing_cmd 0 0 0 1 1 1 1] {
  set objects {}
  foreach object [lrange $problem 1 end] {
    if {$object ni $clock_sources} {
      lappend objects $object
    }
  }
  if {[llength $problem] == 1 || [llength $objects]} {
    lappend problems [list [lindex $problem 0] {*}$objects]
  }
}
set failures $::unmatched_names
foreach problem $problems {
  puts "CHECK [lindex $problem 0]"
  foreach object [lrange $problem 1 end] {
    puts "  $object"
  }
  incr failures
}
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : [file rootname [file tail $::env(CHECK_SDC)]]}]
if {$failures} {
  puts "SDC CHECK FAIL $::env(CHECK_SDC) ($mode): $::unmatched_names unmatched names, [llength $problems] setup problems"
  exit 1
}
puts "SDC CHECK PASS $::env(CHECK_SDC) ($mode)"
