# SETUP REPAIR
# Both corners are loaded, so the slow one binds. Hold is repaired after the
# clock tree, since the clocks are still ideal here.
repair_timing_helper -setup

# REBUFFER CHAINS
source $::env(PROJECT_FLOW_DIR)/rebuffer_chains.tcl
::remove_rebuffer_chains

detailed_placement
optimize_mirroring
utl::info FLW 903 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_tns
report_wns

# Cells added by the repair join the supply nets.
global_connect
