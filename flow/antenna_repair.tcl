# ANTENNA REPAIR
# A 30% ratio margin leaves room for the longer wires of detailed routing. One round: in run P1
# each round rerouted for 8 to 20 minutes, and the rounds after the first went from 767 to 60
# violations. The repair after detailed routing takes what is left.
repair_antennas -iterations 1 -ratio_margin 30

# repair_antennas legalizes its diodes and reroutes their nets itself. A further round of
# detailed_placement and incremental routing here stopped with GRT-0232 (congestion) after
# the diodes of run P1.
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt
