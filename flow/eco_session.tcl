# ECO SESSION
# The start of every session of the ECO stages (eco.tcl, eco_clock.tcl, eco_route.tcl,
# eco_fix.tcl): the database named by ECO_INPUT with the global route's SDC and propagated clocks,
# the routing layers, cuts and padding of the global route, the shared procedures, no fillers,
# and the flow's dont-use cells, which the stage scripts of the flow set and without which the
# repair chose probe cells.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] global_route.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] clock_guides.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
