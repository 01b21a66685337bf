# Two wiring faults at the top for the scan flush's own test: the 100th flop of chain 1
# is bypassed, and the scan_out[0] pins of u_lane1 and u_lane2 trade nets.
set block [ord::get_db_block]

set chain_file [open $::env(CHAINS)]
set members {}
set in_chain 0
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+)} $line -> index]} {
    set in_chain [expr {$index == 1}]
  } elseif {$in_chain && [string trim $line] ne ""} {
    lappend members [string trim $line]
  }
}
close $chain_file
set bypassed [$block findInst [lindex $members 99]]
set next [$block findInst [lindex $members 100]]
set input [[$bypassed findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $input

set first [[$block findInst u_lane1] findITerm scan_out\[0\]]
set second [[$block findInst u_lane2] findITerm scan_out\[0\]]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
