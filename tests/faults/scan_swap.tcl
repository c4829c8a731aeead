# deliberate test bug: the scan inputs of the 100th flops of chains 2 and 5 are exchanged, as the scan shift simulation must catch.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set picked [dict create]
set position [dict create]
set chains [open $::env(FAULT_CHAINS)]
while {[gets $chains line] >= 0} {
    lassign [split $line " "] chain name
    dict incr position $chain
    if {$chain in {2 5} && [dict get $position $chain] == 100} { dict set picked $chain [$block findInst $name] }
}
close $chains

set first [[dict get $picked 2] findITerm SCD]
set second [[dict get $picked 5] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "fault: scan inputs of [[dict get $picked 2] getName] and [[dict get $picked 5] getName] exchanged"
write_db $::env(FAULT_DB)
