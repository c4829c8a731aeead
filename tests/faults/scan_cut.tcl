# deliberate test bug: chain 3 is cut at its 400th flop, whose scan input is left open, as the scan shift simulation must catch.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set position 0
set chains [open $::env(FAULT_CHAINS)]
while {[gets $chains line] >= 0} {
    lassign [split $line " "] chain name
    if {$chain == 3 && [incr position] == 400} break
}
close $chains

set flop [$block findInst $name]
[$flop findITerm SCD] disconnect
puts "fault: scan input of [$flop getName] left open"
write_db $::env(FAULT_DB)
