# SCAN-MODE LINK TAP ON THE FINAL EXTRACTION
# Reads, and changes nothing: the arrival of clk_test (the flow's stand-in
# for the tester clock, constraints/flow.sdc) at slow on a database and its
# sign-off extraction, measured as flow/link_test_tap.tcl measures before it
# moves the tap. One line gives the net on the link clock multiplexer's test
# input (A1) and its arrival there, the multiplexer's output, the mean over
# all register clock pins, the span of the registers behind the multiplexer,
# with and without the link port registers (the link_data and link_frame
# capture flops and link_pause), and where the output would have to be for the middle of each span
# to lie on the mean. Run by hand after a sign-off run, for example:
#
#   READ_ODB=build/flow/results/ihp-sg13g2/ruffe_c2c/eco/6_final.odb \
#   READ_SPEF_DIR=build/signoff/ruffe_c2c/parasitics \
#   openroad -no_splash -exit flow/read_link_tap.tcl
#
# with FLOW_HOME and PDK_ROOT set. A missing pin, arrival or file is an error.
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
foreach file [list $::env(READ_ODB) $::env(READ_SPEF_DIR)/slow_1p08V_125C.spef \
                $::env(READ_SPEF_DIR)/fast_1p32V_m40C.spef $::env(READ_SPEF_DIR)/typ_1p20V_25C.spef] {
  if {![file exists $file]} {
    utl::error FLW 991 "$file not found"
  }
}
read_db $::env(READ_ODB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
read_spef -corner slow $::env(READ_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(READ_SPEF_DIR)/fast_1p32V_m40C.spef
read_spef -corner typ $::env(READ_SPEF_DIR)/typ_1p20V_25C.spef

proc ::read_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    utl::error FLW 992 "[get_full_name $pin] has no arrival"
  }
  return $value
}

set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
    set sum [expr {$sum + $value}]
    incr count
  }
}
set mux u_core.u_clkrst.u_link_clk_mux.u_cell
set all {}
set entries {}
foreach pin [get_fanout -from [get_pins $mux/X] -endpoints_only -flat] {
  if {![get_property $pin is_clock]} {
    continue
  }
  set value [::read_arrival $pin]
  lappend all $value
  set name [get_full_name $pin]
  if {![string match *capture_data* $name] && ![string match *capture_frame* $name]
      && ![string match *link_pause* $name]} {
    lappend entries $value
  }
}
if {$count == 0 || [llength $all] < 100} {
  utl::error FLW 993 "$count register clock pins with an arrival, [llength $all] behind the link clock multiplexer"
}
set mean [expr {$sum / $count}]
set a1 [get_pins $mux/A1]
set a1_net [get_full_name [get_nets -of_objects $a1]]
set a1_arrival [::read_arrival $a1]
set x_arrival [::read_arrival [get_pins $mux/X]]
set ports [expr {[llength $all] - [llength $entries]}]
set line [format "link test tap on the final extraction: A1 on %s at %.3f ns, output at %.3f ns, register mean %.3f ns" \
  $a1_net $a1_arrival $x_arrival $mean]
foreach {label values} [list "all [llength $all] registers behind the multiplexer" $all \
                           "without the $ports link port registers" $entries] {
  set early [tcl::mathfunc::min {*}$values]
  set late [tcl::mathfunc::max {*}$values]
  set shift [expr {($early + $late) / 2.0 - $mean}]
  append line [format "; %s: %.3f to %.3f ns, %.3f to %.3f ns from the mean, output wanted at %.3f ns" \
    $label $early $late [expr {$early - $mean}] [expr {$late - $mean}] [expr {$x_arrival - $shift}]]
}
puts $line
