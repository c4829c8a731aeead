# ANTENNA REPAIR
# A 30% ratio margin leaves room for the longer wires of detailed routing.
repair_antennas -iterations 5 -ratio_margin 30

# The diodes ignore the placement padding, so they are legalized again and their nets rerouted.
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt
