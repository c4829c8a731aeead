# PORT BUDGETS ON THE BUILT TREE
# The demapper budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# SLACK AFTER REPAIR
estimate_parasitics -placement
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -format end
    report_checks -corner $corner -path_delay min -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
