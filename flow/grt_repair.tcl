# REPAIR ON GLOBAL-ROUTE PARASITICS
# The flow's own incremental repair after global routing ends each round
# with an incremental global route of the nets that the repair changed. In
# the first attempt of the fifth sign-off run that route stopped the stage
# on GRT-0116 after the timing repair (197 setup and 416 hold buffers),
# while a full global route of the same repaired database found no
# overflow on any layer. The incremental repair is therefore skipped
# (SKIP_INCREMENTAL_REPAIR = 1) and made here in the same order, each round
# followed by a full global route, which rips up and reroutes as it needs.
# A full route that still leaves overflow stops the stage.
proc ::grt_full_route {label} {
  utl::info FLW 960 "full global route after $label"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$label.rpt
  estimate_parasitics -global_routing
}

# Slew, capacitance and fanout on global-route parasitics
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
::grt_full_route repair_design

# Setup and hold on global-route parasitics
# Sizing, pin swaps and cloning only: no buffering here. With buffering, the
# repair strung chains of rebuffer cells, each driving only the next, along
# MAC lane paths: in the sixth sign-off run 117 of its 237 new rebuffer
# cells were chained, 45 of them in series on
# u_core.u_mac_array.g_lane[2].u_lane.product[1] to g_phase[0].g_sum.acc[2]
# (5.5 ns of the path's delay at slow), which was that run's worst setup path
# after the ECO (-0.036 ns). Its worst slack stopped at -0.513 ns with 26
# buffers in and did not move while the other 213 went in. Removing the
# chains afterwards, as the clock-tree stage does, is not possible here:
# remove_buffers stopped on signal 11 in the global router's removeNet (from
# dbNet::mergeNet), with and without a full global route before it (the
# seventh sign-off run's first two invocations). Buffering on the failing
# paths stays with the clock-tree stage and the ECO's drive buffers.
repair_timing_helper -skip_buffering
detailed_placement

# Tie cells shared again at the cells' present places. The clock tree's and
# this stage's legalization move registers by tens of um where many buffers
# go in: in the fifth sign-off run the worst tie load went from 60.5 um after
# placement to 94.4 um after the clock tree and 115.7 um here, 7 loads of
# the link receiver's FIFO beyond the 80 um bound. Sharing again on that
# run's global-route database left the worst at 69.6 um. Antenna diodes on a
# tie net are grouped with the pins that they stand beside.
source $::env(PROJECT_FLOW_DIR)/ties.tcl
detailed_placement
::grt_full_route repair_timing

# Antenna diodes for the routes as they now stand (the flow's own antenna
# repair is skipped, SKIP_ANTENNA_REPAIR = 1)
set antenna_rounds [expr {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_GRT)] ? $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) : 5}]
if {[check_antennas]} {
  repair_antennas -iterations $antenna_rounds
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}
utl::info FLW 961 "Placement violations after the global-route repair [check_placement -verbose]."
estimate_parasitics -global_routing
report_tns
report_wns
write_guides $::env(RESULTS_DIR)/route.guide
