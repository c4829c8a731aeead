# ANTENNA REPAIR
# Antennas are repaired after detailed routing, on the real wires. In run P1 each round here
# rerouted for 8 to 20 minutes, and its diodes broke the placement padding (DPL-0033), which
# a further legalization and incremental route could not take (GRT-0232, congestion).
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt
