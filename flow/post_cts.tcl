# PORT BUDGETS ON THE BUILT TREE
# The demapper budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
