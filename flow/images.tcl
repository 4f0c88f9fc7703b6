read_db $::env(FLOW_ODB)
set images $::env(FLOW_IMAGES)
file mkdir $images

# PLACED LAYOUT
write_def $images/layout.def

# CONGESTION
# The global route is repeated here, on the layers that the flow stored in
# the database, so that the heat map shows the router's own usage.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::env(MIN_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
source $::env(FLOW_DIR)/fastroute.tcl
global_route -congestion_report_file $images/congestion.rpt
gui::dump_heatmap Routing $images/congestion.csv
