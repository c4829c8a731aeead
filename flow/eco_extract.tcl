source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(ECO_INPUT) 5_1_grt.sdc

# EXTRACTION
# This session writes only the SPEF. Extraction re-encodes the wires in the database, and the
# router misreads them afterwards (1.2 million markers in a trial on the routed P2 database).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
