# ANTENNA REPAIR
# Diodes go in on the global route with a 30% margin on the ratio, because each repair after
# detailed routing costs another pass of the router. In run P1 the diodes of a repair here
# broke the placement padding (DPL-0033) in a denser placement; at a density of 0.25 a trial
# on the P2 tree put in 18,494 diodes and 2,004 jumpers in five rounds, left 72 nets by its
# estimate, and legalized with no displacement.
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas_before.rpt
source [file join [file dirname [info script]] padding.tcl]
repair_antennas -iterations 5 -ratio_margin 30

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna.rpt
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt
