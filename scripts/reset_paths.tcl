# Usage: RESET_DB=<routed odb> RESET_SPEF=<extracted spef> RESET_CORNER=slow|fast openroad -exit reset_paths.tcl
set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(RESET_CORNER)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
set check [dict get {slow max fast min} $corner]

# SESSION
read_liberty $lib_dir/$corner_lib
read_liberty $project/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(RESET_DB)
set ::clock_tree_built 1
read_sdc $project/constraints/salida_vdsp_func.sdc
read_spef $::env(RESET_SPEF)

# CROSS-DOMAIN RESET COPIES
# The last stage of each copy's synchronizer clears the other side's registers at an edge, so its
# paths are timed as data. In the shift mode test_mode takes the pin in its place, and those paths
# start at the reset ports.
set failures 0
foreach copy {u_stream_in/u_fe_reset_core_sync u_stream_in/u_core_reset_fe_sync} {
    set flops [get_cells -quiet "${copy}*sync_stage2*"]
    if {[llength $flops] != 1} {
        puts "FAIL $copy: [llength $flops] last-stage flops found"
        incr failures
        continue
    }
    set paths [find_timing_paths -from [get_pins -of_objects $flops -filter "direction == output"] -path_delay $check -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL $copy: no timed path"
        incr failures
        continue
    }
    set worst [lindex $paths 0]
    puts [format "%s func %s at %s: %d endpoints, worst slack %.3f ns to %s" $copy $check $corner \
        [llength $paths] [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    if {[get_property $worst slack] < 0} { incr failures }
    report_checks -from [get_pins -of_objects $flops -filter "direction == output"] -path_delay $check -format full_clock_expanded
}
puts "reset_paths ($corner): $failures items failed"
exit [expr {$failures > 0}]
