# CLOCK REPAIR ROUNDS
# The procedures of the non-leaf clock route (clock_route.tcl) on a routed design, after the ECO
# route (eco_route.tcl) and after the ECO fix stage (eco_fix.tcl), in which the router can move
# clock nets again.

# The windows of the three clock repair rounds. The last round sets no blockage and routes only
# the nets left without a wire (router markers or new diodes in the round before), so that they
# are joined, at the cost of wire below met3; a net with wire below met3 keeps it there.
set ::clock_route_repair_window_um {1.0 3.0 0}

# CLOCK REPAIR ROUND
# In a routed design, in a session of its own: the non-leaf clock nets that have no wire, or
# (except in the last round) wire below met3 beyond their pins' climb, lose their wires; every
# other routed net is FIXED before the session's first route, and met1 and met2 are blocked
# outside windows around the pins of the nets routed (the round's window; none in the last
# round). The router then routes only these nets, around everything else. Afterwards every net is
# ROUTED again; a net routed here that the router left in a marker loses its wire for the next
# round (not after the last), and a net over the antenna ratio less the margin gets a diode and
# loses its wire for the next round (not after the last).
proc clock_repair_round {block round route_args label} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::clock_route_reach_um * $dbu)}]
    set last [expr {$round >= [llength $::clock_route_repair_window_um]}]
    set window [lindex $::clock_route_repair_window_um [expr {min($round, [llength $::clock_route_repair_window_um]) - 1}]]
    set nets [clock_guides_nonleaf_nets $block]
    set route {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire length] == 0} {
            lappend route $net
        } elseif {$window > 0 && [llength [clock_route_low_segments $net $reach]] > 0} {
            odb::dbWire_destroy $wire
            lappend route $net
        }
    }
    if {[llength $route] == 0} {
        utl::info FLW 965 "$label: no non-leaf clock net without wire or with wire below met3; nothing routed."
        return 0
    }
    set route_names [dict create]
    foreach net $route { dict set route_names [$net getName] 1 }
    set fixed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && [$wire length] > 0} { incr fixed [wire_set_type $net FIXED] }
    }
    set blockages {}
    if {$window > 0} {
        set blockages [clock_route_window_blockages $block $route $window 0]
    }
    utl::info FLW 970 "$label: [llength $route] of [llength $nets] non-leaf clock nets routed, $fixed other nets FIXED, met1 and met2 blocked by [llength $blockages] shapes outside $window um windows around their pins."
    route_eco $block $route_args
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    set markers [detailed_route_num_drvs]
    set marked 0
    foreach name [dict keys [marker_nets [route_args_report $route_args]]] {
        if {![dict exists $route_names $name]} continue
        incr marked
        if {$last} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && [$wire length] > 0 && [$net getWireType] eq "FIXED"} { wire_set_type $net ROUTED }
    }
    set pins [antenna_margin_pins $block $route $::clock_route_antenna_margin]
    set diodes {}
    if {!$last} { set diodes [clock_route_add_diodes $block $pins] }
    lassign [clock_route_low_count $nets $reach] low low_nets
    utl::info FLW 973 "$label: $markers router markers left, $marked of the nets routed in them[expr {$last ? {} : {, routed again in the next round}}]; [llength $pins] pins over the antenna ratio less $::clock_route_antenna_margin%[expr {$last ? {} : ", [llength $diodes] nets given diodes and routed again in the next round"}]."
    utl::info FLW 972 "$label: $low segments below met3 beyond their pins on $low_nets nets."
    return $low
}
