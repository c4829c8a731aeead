read_db $::env(ROUTED_DB)

# The heat map reads the router's own grid, which a database does not carry, so the
# global route runs again with the stage's layers and adjustments.
global_route -allow_congestion
gui::show "source [file join [file dirname [info script]] congestion_view.tcl]" false
