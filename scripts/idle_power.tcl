foreach name {POWER_LIBERTY POWER_SDC POWER_VCD POWER_SCOPE POWER_MACRO} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "POWER ERROR: $name is not set"
        exit 1
    }
}

# DESIGN
foreach liberty $::env(POWER_LIBERTY) {
    read_liberty $liberty
}
if {[info exists ::env(POWER_DB)] && $::env(POWER_DB) ne ""} {
    read_db $::env(POWER_DB)
} else {
    foreach lef $::env(POWER_LEF) {
        read_lef $lef
    }
    read_verilog $::env(POWER_NETLIST)
    link_design salida_vdsp
}

# CONSTRAINTS
# The functional SDC propagates clocks only when told that a tree exists. A built tree
# leaves the core_clk port driving buffers alone, while before it the port reaches gates
# and registers.
set ::clock_tree_built 1
foreach pin [get_pins -of_objects [get_nets core_clk]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    # Antenna diodes hang on the port net after routing.
    if {![regexp {^sky130_fd_sc_hd__((clk)?(buf|inv)|diode)} $master]} {
        set ::clock_tree_built 0
    }
}
puts "POWER clock_tree_built $::clock_tree_built"
read_sdc $::env(POWER_SDC)

# PARASITICS
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    report_parasitic_annotation
    puts "POWER driver_pins [llength [get_pins -hierarchical -filter "direction == output"]]"
    puts "POWER parasitics spef"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "POWER parasitics placement"
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# POWER
report_power -digits 6
set macros [get_cells -hierarchical -filter "ref_name == $::env(POWER_MACRO)"]
puts "POWER macro_instances [llength $macros]"
report_power -digits 6 -instances $macros
