# NON-LEAF CLOCK GUIDES
# The specification keeps non-leaf clock nets on met3 and met4. The global router is given that
# range (global_route.tcl), yet its guides put the tree's nets on met1 and met2 as well: run P3's
# routed tree had 18.6 mm below met3 on 916 nets, such as 744 um of met2 on one trunk net. Here
# every guide of a non-leaf clock net below met3 moves two layers up, to the layer of the same
# direction (met1 to met3, met2 to met4), and each pin's routing cell gets guides from the pin's
# layer to met3, so that only the climb from the pins stays below met3.

# Clock buffers, inverters and gates: a clock net that drives one of them is not a leaf net.
proc clock_guides_is_tree_cell {master} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp|s?dlclkp)_\d+$} $master]
}

proc clock_guides_nonleaf_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [clock_guides_is_tree_cell [[[$iterm getInst] getMaster] getName]]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Moves the guides of the given nets; returns the number of guides moved.
proc lift_clock_guides {block nets} {
    set tech [ord::get_db_tech]
    set lift [dict create met1 met3 met2 met4]
    set stack {li1 met1 met2 met3}
    set moved 0
    foreach net $nets {
        set guides [$net getGuides]
        if {[llength $guides] == 0} continue
        # The routing cell is the smallest guide side.
        set tile 1000000000
        foreach guide $guides {
            set box [$guide getBox]
            set tile [expr {min($tile, [$box dx], [$box dy])}]
        }
        set climbs {}
        foreach guide $guides {
            set layer [[$guide getLayer] getName]
            set via [$guide getViaLayer]
            set via_name [expr {$via eq "NULL" ? $layer : [$via getName]}]
            if {![dict exists $lift $layer] && ![dict exists $lift $via_name]} continue
            # A guide on li1 or down to it stays, and its routing cell gets the climb to met3:
            # lifting its upper layer joined li1 to met3, which the antenna repair rejects
            # (ANT-0015, P4's routed database), and keeping it alone left it apart from the
            # lifted guides beside it (DRT-0218 on clock_trunk_790_clock in run P6).
            if {$layer eq "li1" || $via_name eq "li1"} {
                lappend climbs [$guide getBox]
                continue
            }
            set new_layer [expr {[dict exists $lift $layer] ? [dict get $lift $layer] : $layer}]
            set new_via [expr {[dict exists $lift $via_name] ? [dict get $lift $via_name] : $via_name}]
            set copy [odb::dbGuide_create $net [$tech findLayer $new_layer] [$tech findLayer $new_via] [$guide getBox] 0]
            $copy setIsJumper [$guide isJumper]
            odb::dbGuide_destroy $guide
            incr moved
        }
        # Each pin climbs to met3 inside its own routing cell.
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        foreach pin $pins {
            lassign $pin x y
            set x0 [expr {$x / $tile * $tile}]
            set y0 [expr {$y / $tile * $tile}]
            lappend climbs [odb::new_Rect $x0 $y0 [expr {$x0 + $tile}] [expr {$y0 + $tile}]]
        }
        foreach cell $climbs {
            for {set i 0} {$i < 3} {incr i} {
                set from [$tech findLayer [lindex $stack $i]]
                set to [$tech findLayer [lindex $stack [expr {$i + 1}]]]
                odb::dbGuide_create $net $from $to $cell 0
            }
            odb::dbGuide_create $net [$tech findLayer met3] [$tech findLayer met3] $cell 0
        }
    }
    return $moved
}

