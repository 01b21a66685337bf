set build_dir $::env(TOP_DIR)
read_db $build_dir/3_1_global_place.odb
source [file dirname [info script]]/views.tcl
read_sdc $::env(TOP_FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY CLOCK DOMAIN
# In shift mode every domain runs from the clk port, but through its own clock mux, so
# the chains change domain as seldom as possible and take a lockup latch where they do.
# The domains are ordered from the register port (west) to the PHY (south).
set domain_order {reg_clk clk phy_clk}
set flops {}
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
  set inst [sta::sta_to_db_inst $cell]
  set clocks [lmap clock [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks] {
    get_full_name $clock
  }]
  set domain [lindex [lsearch -all -inline -not -exact $clocks clk] 0]
  if {$domain eq ""} {
    set domain clk
  }
  if {$domain ni $domain_order} {
    error "scan stitch: [$inst getName] is clocked by $clocks"
  }
  set location [$inst getLocation]
  lappend flops [list [lsearch -exact $domain_order $domain] [lindex $location 0] [lindex $location 1] $inst]
}

# ORDER BY LOCATION
# Within a domain the flops are taken in bands of rows, west to east and back. A domain
# is walked from whichever end lies nearer the last flop of the domain before it, so
# that the hop through the lockup latch stays short.
proc distance {first second} {
  set a [$first getLocation]
  set b [$second getLocation]
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set band [expr {round(10.0 * $dbu)}]
set ordered {}
foreach domain_index [lsort -integer -unique [lmap flop $flops {lindex $flop 0}]] {
  set walk {}
  set members [lsearch -all -inline -index 0 -integer $flops $domain_index]
  set banded [lmap flop $members {
    list [expr {[lindex $flop 2] / $band}] [lindex $flop 1] [lindex $flop 3] $domain_index
  }]
  set rows {}
  foreach flop $banded {
    dict lappend rows [lindex $flop 0] $flop
  }
  foreach row [lsort -integer [dict keys $rows]] {
    set by_x [lsort -integer -index 1 [dict get $rows $row]]
    if {$row % 2} {
      set by_x [lreverse $by_x]
    }
    lappend walk {*}$by_x
  }
  if {[llength $ordered] > 0} {
    set previous [lindex $ordered end 2]
    if {[distance $previous [lindex $walk end 2]] < [distance $previous [lindex $walk 0 2]]} {
      set walk [lreverse $walk]
    }
  }
  lappend ordered {*}$walk
}

# CHAINS
set chain_count 2
set chain_file [open $build_dir/scan_chains.txt w]
set length [expr {int(ceil([llength $ordered] / double($chain_count)))}]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # In func, scan_in has its 470 ps budget on clk, and a path from it into another
  # domain keeps only the 941 ps crossing bound, which the clk tree's latency then
  # takes up. A chain therefore starts on a clk flop, and runs backwards if needed.
  if {[lindex $domain_order [lindex $members 0 3]] ne "clk"} {
    set members [lreverse $members]
  }

  # A chain must not end on the first stage of a synchronizer, whose output would then
  # be a scan output.
  set position [llength $members]
  while {[string match *stage1* [[lindex $members [incr position -1] 2] getName]]} {}
  set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous_domain [lindex $members 0 3]
  set previous_flop ""
  foreach member $members {
    set flop [lindex $member 2]
    set domain [lindex $member 3]
    if {$previous_flop ne "" && $domain != $previous_domain} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      set location [$previous_flop getLocation]
      $latch setLocation [lindex $location 0] [lindex $location 1]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$flop findITerm SI] connect $net
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $output
    }
    set net $output
    set previous_flop $flop
    set previous_domain $domain
  }

  # The RTL ties the top's own scan outputs low until they are stitched.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $net
  puts "scan stitch: chain $chain, [llength $members] flops, from [[lindex $members 0 2] getName] to [[lindex $members end 2] getName]"

  # SDFH has only QN, so each flop inverts. The lockup latches do not.
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $members] inversions [llength $members]"
  foreach member $members {
    puts $chain_file "  [[lindex $member 2] getName]"
  }
}
close $chain_file
puts "scan stitch: $lockups lockup latches"
foreach flop $flops {
  if {[[[lindex $flop 3] findITerm SI] getNet] eq "NULL"} {
    error "scan stitch: [[lindex $flop 3] getName] was left out of the chains"
  }
}
global_connect

write_db $build_dir/3_2_scan_stitch.odb
