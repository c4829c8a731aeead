# Test of the antenna margin reading of the clock rounds (antenna_margin_pins in
# flow/clock_route.tcl): the antenna check is replaced by one that writes a given report, and the
# nets by stand-ins with a wire. A good report must give exactly the pins whose ratio exceeds its
# required value less 10%; a report with a line that is not read, a required ratio without its
# ratio, a report that names no net, and a missing report must each stop the procedure.
# Run: openroad -no_init -exit tests/flow/antenna_margin.tcl (make flow-tests).
set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/clock_route.tcl
set ::env(REPORTS_DIR) [file join $root build flow_tests]
set ::env(ECO_STEM) antenna_margin
file mkdir $::env(REPORTS_DIR)

proc check_antennas {args} {
    set file [lindex $args [expr {[lsearch -exact $args -report_file] + 1}]]
    if {$::report eq "none"} return
    set out [open $file w]
    puts -nonewline $out $::report
    close $out
}
proc stand_in_net {method args} {
    switch -- $method {
        getWire { return stand_in_wire }
        getName { return clock_net_1 }
    }
}
proc stand_in_wire {method args} { return 12 }

set good {Net: clock_net_1
  Pin:   buf_a/A (sky130_fd_sc_hd__clkbuf_16)
    Layer: met1
      Partial area ratio:    0.10
      Required ratio:    0.00 (Gate area) 
      Partial area ratio:  370.00
      Required ratio:  400.00 (Side area) 
      Cumulative area ratio:  371.00
      Required ratio:    0.00 (Cumulative side area) 

  Pin:   buf_b/A (sky130_fd_sc_hd__clkbuf_16)
    Layer: met4
      Partial area ratio:  300.00
      Required ratio:  400.00 (Side area) 
      Cumulative area ratio: 2900.00
      Required ratio: 2956.40 (Cumulative side area) 

  Pin:   buf_c/A (sky130_fd_sc_hd__clkbuf_16)
    Layer: met3
      Partial area ratio:  355.00
      Required ratio:  400.00 (Side area) 
}
set cases [list \
    good $good {{clock_net_1 buf_a/A} {clock_net_1 buf_b/A}} \
    unread_line "$good    Layer: met2\n      Diffusion area:    1.00\n" error \
    required_alone "Net: clock_net_1\n  Pin:   buf_a/A (x)\n    Layer: met1\n      Required ratio:  400.00 (Side area) \n" error \
    no_net "  Pin:   buf_a/A (x)\n    Layer: met1\n" error \
    no_report none error]
set failed 0
foreach {name ::report expected} $cases {
    if {[catch {antenna_margin_pins NULL stand_in_net 10} result]} {
        set got error
    } else {
        set got $result
    }
    if {$got eq $expected} {
        puts "antenna margin case $name: $got, as expected"
    } else {
        puts "antenna margin case $name: got {$got}, expected {$expected}"
        set failed 1
    }
}
if {$failed} {
    puts "ANTENNA MARGIN TEST FAIL"
    exit 1
}
puts "ANTENNA MARGIN TEST PASS"
