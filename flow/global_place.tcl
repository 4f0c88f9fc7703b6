# SCAN CHAINS AND SPARE GROUPS
# Both follow the global placement, so that chains are ordered by location
# and spare groups avoid the macros.
source $::env(PROJECT_FLOW_DIR)/scan_stitch.tcl
source $::env(PROJECT_FLOW_DIR)/spares.tcl
