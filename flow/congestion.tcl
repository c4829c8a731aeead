read_db $::env(PLACED_DB)
write_def $::env(PLACED_DEF)

# GLOBAL ROUTE
# The flow's layers and the platform's capacity adjustment, with congestion allowed so that
# the report shows where the placement overflows.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION_REPORT)
