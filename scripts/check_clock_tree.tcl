# Usage: CLOCK_DB=<odb after the clock tree> CLOCK_CORNER=slow|fast CLOCK_ROUTED=0|1 [CLOCK_SPEF=<spef when routed>] openroad -exit check_clock_tree.tcl
set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CLOCK_CORNER)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
set failures 0

proc result {name passed text} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
    if {!$passed} { incr failures }
}

# SESSION
read_liberty $lib_dir/$corner_lib
read_liberty $project/build/flow/views/${sram}_TT_1p8V_25C.lib
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $project/constraints/salida_vdsp_func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# A routed database carries no global route to estimate from, so its extracted SPEF is read.
if {$::env(CLOCK_ROUTED)} {
    if {![info exists ::env(CLOCK_SPEF)] || ![file exists $::env(CLOCK_SPEF)]} {
        puts "FAIL parasitics: a routed database needs CLOCK_SPEF, the extracted parasitics"
        exit 1
    }
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# SINKS OF CORE_CLK
set arrivals {}
# Port 1 of every SRAM is tied off, so its clk1 pin carries no clock.
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {
    if {[string match */clk1 [get_full_name $pin]]} continue
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set clk0 [get_pins [$inst getName]/clk0]
    dict set arrivals [get_full_name $clk0] [get_property $clk0 arrival_max_rise]
    lappend macros $inst
}
set missing [dict keys [dict filter $arrivals script {name value} {expr {![string is double -strict $value] || abs($value) > 1e6}}]]
set arrivals [dict filter $arrivals script {name value} {expr {[string is double -strict $value] && abs($value) <= 1e6}}]
result sinks [expr {[llength $missing] == 0 && [dict size $arrivals] > 0}] \
    "[dict size $arrivals] core_clk sinks timed, [llength $missing] without an arrival [lrange $missing 0 4]"
set values [lsort -real [dict values $arrivals]]
if {[llength $values] == 0} { exit 1 }
set latest [lindex $values end]
set earliest [lindex $values 0]

# INSERTION DELAY AND SKEW
if {$corner eq "slow"} {
    result insertion [expr {$latest <= 3.5}] [format "%.3f ns latest of %d sinks (limit 3.5 ns)" $latest [llength $values]]
    result skew [expr {$latest - $earliest <= 0.7}] [format "%.3f ns, %.3f to %.3f ns (limit 0.7 ns)" [expr {$latest - $earliest}] $earliest $latest]
}

# MEAN ARRIVAL
# The demapper port's budgets count from this arrival (the SDC's at_mean_arrival), so the chip clocks
# the demapper's port registers at it.
set mean [mean_clock_arrival core_clk]
set timed [string is double -strict $mean]
result mean_arrival $timed [expr {$timed ? [format "%.3f ns mean core_clk arrival at the registers" $mean] : "no mean arrival: $mean"}]

# READ-DATA REGISTERS AGAINST THEIR MACRO
# The macro drives dout0 again just after its own rising clk0, and its model has no arc for
# that, so each read-data and skid register must be clocked no later than clk0, less the hold uncertainty.
set worst -1e9
set worst_name ""
set counted 0
foreach inst $macros {
    set prefix [file dirname [$inst getName]]
    set clk0 [dict get $arrivals [get_full_name [get_pins [$inst getName]/clk0]]]
    foreach name [dict keys $arrivals] {
        if {![string match "$prefix/read_data*" $name] && ![string match "$prefix/skid*" $name]} continue
        set late [expr {[dict get $arrivals $name] - $clk0}]
        incr counted
        if {$late > $worst} { set worst $late; set worst_name $name }
    }
}
result read_clock [expr {$counted > 0 && $worst <= -0.05}] \
    [format "%d read-data and skid registers, latest %.3f ns against its clk0 at %s (limit -0.050 ns)" $counted $worst $worst_name]

puts "check_clock_tree ($corner): $failures items failed"
exit [expr {$failures > 0}]
