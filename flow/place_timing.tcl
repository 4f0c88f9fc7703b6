# CORNERS AND DATABASE
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach sram {512x32 512x64} {
  read_liberty -corner slow $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $::env(FLOW_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# After the clock tree the clocks are propagated and port delays count from
# the mean arrival at the port registers.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
estimate_parasitics -placement

# REPORTS
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : [file rootname [file tail $::env(CHECK_SDC)]]}]
set report $::env(FLOW_REPORTS)/place_timing_$mode.txt
puts "placed timing, mode $mode"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 3 >> $report
puts "paths in $report"
