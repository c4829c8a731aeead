source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(ECO_INPUT) 5_1_grt.sdc

# EXTRACTION
# This session writes only the SPEF. Extraction re-encodes the wires in the database, and the
# router misreads them afterwards (1.2 million markers in a trial on the routed P2 database).
# Each corner gets the kit's rules for it: the slow corner the maximum and the fast corner the
# minimum RC. Run P3 repaired on the flow's nominal rules and left 1,503 slew misses at ss.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
# The flow's technology LEF gives the cut layers no resistance, so the vias would count as
# shorts. They take the kit's nominal values from its own technology LEF, as sign-off's
# extraction does (via3: 3.41 ohm against the 0.38 ohm of the flow's wire-RC estimate).
set tech [ord::get_db_tech]
set cut_lef [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set layer_name ""
set cuts 0
foreach line [split [read $cut_lef] \n] {
    if {[regexp {^LAYER (\S+)} $line -> layer_name]} continue
    if {[regexp {^END} $line]} { set layer_name ""; continue }
    if {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
        set layer [$tech findLayer $layer_name]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            $layer setResistance $ohms
            incr cuts
        }
    }
}
close $cut_lef
if {$cuts != 5} {
    utl::error FLW 979 "ECO extraction: $cuts cut resistances read from the kit's nominal technology LEF, five expected."
}
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_$corner.spef
}
