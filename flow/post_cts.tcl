# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that the port
# delays count from the mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
