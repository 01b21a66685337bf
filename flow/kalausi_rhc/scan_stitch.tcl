set build_dir $::env(TOP_DIR)
read_db $build_dir/3_1_global_place.odb
source [file dirname [info script]]/views.tcl
read_sdc $::env(TOP_FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY CLOCK DOMAIN
# In shift mode every domain runs from the clk port, but through its own clock mux, so
# the chains change domain as seldom as possible and take a lockup latch where they do.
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
# Flops are taken in bands of rows, 10 um high, alternately west to east and back.
proc distance {first second} {
  set a [$first getLocation]
  set b [$second getLocation]
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc band_walk {members band north_first eastward} {
  set rows {}
  foreach flop $members {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {$north_first} {
    set order [lreverse $order]
  }
  set walk {}
  foreach row $order {
    set by_x [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set by_x [lreverse $by_x]
    }
    lappend walk {*}$by_x
    set eastward [expr {!$eastward}]
  }
  return $walk
}
proc port_distance {port flop} {
  set box [[lindex [$port getBPins] 0] getBBox]
  lassign [[lindex $flop 3] getLocation] x y
  return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
}
set band [expr {round(10.0 * $dbu)}]

# A chain must not end on the first stage of a synchronizer, whose output would then be
# a scan output, and neither may a run of one domain, whose last flop feeds a lockup
# latch. The last flop of a run that is not such a stage is moved to its end. In
# top-final-6 the phy_clk run ended on u_framer.u_req_sync.stage1.
proc off_synchronizer {members} {
  set position [llength $members]
  while {[string match *stage1* [[lindex $members [incr position -1] 3] getName]]} {}
  return [concat [lreplace $members $position $position] [list [lindex $members $position]]]
}

# CHAINS
# scan_in and scan_out have their budgets on clk in func, so every chain starts and
# ends on a clk flop. Each other domain rides in the middle of one chain: reg_clk, on
# the west side, in chain 0 and phy_clk, above the PHY, in chain 1. The clk flops are
# split at a west to east line so that both chains have the same length, and each
# chain walks the western half of its clk flops from the north edge down, the other
# domain, then the eastern half back up to the scan ports on the north edge.
set chain_count 2
set carried {reg_clk phy_clk}
set clk_index [lsearch -exact $domain_order clk]
set clk_flops [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $flops $clk_index]]
set total [llength $flops]
set first_share [expr {(($total + 1) / 2) - [llength [lsearch -all -index 0 -integer $flops \
  [lsearch -exact $domain_order [lindex $carried 0]]]]}]
set shares [list [lrange $clk_flops 0 [expr {$first_share - 1}]] [lrange $clk_flops $first_share end]]

set chain_file [open $build_dir/scan_chains.txt w]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set own [lindex $shares $chain]
  set half [expr {[llength $own] / 2}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set going [band_walk [lrange $own 0 [expr {$half - 1}]] $band 1 1]
  set other [band_walk [lrange $own 0 [expr {$half - 1}]] $band 1 0]
  if {[port_distance $scan_in [lindex $other 0]] < [port_distance $scan_in [lindex $going 0]]} {
    set going $other
  }
  set returning [band_walk [lrange $own $half end] $band 0 1]
  set other [band_walk [lrange $own $half end] $band 0 0]
  if {[port_distance $scan_out [lindex $other end]] < [port_distance $scan_out [lindex $returning end]]} {
    set returning $other
  }
  set domain_index [lsearch -exact $domain_order [lindex $carried $chain]]
  set middle [band_walk [lsearch -all -inline -index 0 -integer $flops $domain_index] $band 1 1]
  if {[distance [lindex $going end 3] [lindex $middle end 3]] < [distance [lindex $going end 3] [lindex $middle 0 3]]} {
    set middle [lreverse $middle]
  }
  set members [concat [off_synchronizer $going] [off_synchronizer $middle] [off_synchronizer $returning]]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous_domain [lindex $members 0 0]
  set previous_flop ""
  foreach member $members {
    set domain [lindex $member 0]
    set flop [lindex $member 3]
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

  # The RTL ties the top's own scan outputs low until they are stitched. Synthesis
  # shares one tie net, named after scan_out[0], with the other constant inputs, and a
  # net of that name beside the port's own net would drive the port bit twice in the
  # written netlist. The tie net is therefore renamed, or removed with its tie cell
  # where it fed the port alone.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    set drivers [$tie_net getITerms]
    if {[llength $drivers] == 1 && [llength [$tie_net getBTerms]] == 0
        && [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $drivers 0] getInst]
      odb::dbNet_destroy $tie_net
    } else {
      $tie_net rename scan_tie_low$chain
    }
  }
  $scan_out connect $net
  puts "scan stitch: chain $chain, [llength $members] flops, from [[lindex $members 0 3] getName] to [[lindex $members end 3] getName]"

  # SDFH has only QN, so each flop inverts. The lockup latches do not.
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $members] inversions [llength $members]"
  foreach member $members {
    puts $chain_file "  [[lindex $member 3] getName]"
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
