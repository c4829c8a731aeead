source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(ECO_INPUT) 5_1_grt.sdc

# EXTRACTION
# This session writes only the SPEF. Extraction re-encodes the wires in the database, and the
# router misreads them afterwards (1.2 million markers in a trial on the routed P2 database).
# Each corner gets the kit's rules for it: the slow corner the maximum and the fast corner the
# minimum RC. Run P3 repaired on the flow's nominal rules and left 1,503 slew misses at ss.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_$corner.spef
}
