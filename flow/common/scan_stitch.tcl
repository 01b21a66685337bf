set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $common_dir/kit.tcl
read_db $build_dir/3_1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 2

# SCAN ELEMENTS
# A synchronizer's first stage is kept right ahead of its second stage, so that its
# output feeds nothing but that stage in either mode and no chain ends on it.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
proc next_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master_name [[$load getMaster] getName]
        if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
          return [$load getName]
        }
        if {[regexp {^(INV|BUF)} $master_name] && [[$iterm getMTerm] getName] eq "A"} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}
set followers {}
dict for {name inst} $flops {
  if {![string match *stage1* $name]} continue
  set partner [next_stage $inst]
  if {$partner eq ""} {
    error "scan: synchronizer stage $name feeds no second stage"
  }
  dict set followers $name $partner
}
set elements {}
dict for {name inst} $flops {
  if {$name in [dict values $followers]} continue
  set members [list $inst]
  if {[dict exists $followers $name]} {
    lappend members [dict get $flops [dict get $followers $name]]
  }
  set location [$inst getLocation]
  lappend elements [list [lindex $location 0] [lindex $location 1] $members]
}
puts "scan: [dict size $flops] flops, [dict size $followers] synchronizers held in order"

# CHAIN REGIONS
# The flops are split at the median height, and the chain whose ports sit lower takes
# the southern half.
proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set elements [lsort -integer -index 1 $elements]
set half [expr {[llength $elements] / 2}]
set regions [list [lrange $elements 0 [expr {$half - 1}]] [lrange $elements $half end]]
set inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend inputs [list $chain [lindex [port_location scan_in\[$chain\]] 1]]
}
set chain_of_region [lmap entry [lsort -real -index 1 $inputs] {lindex $entry 0}]

# ORDER BY LOCATION
# Each region is walked in bands parallel to the edge that holds the scan ports,
# starting from the band and the end nearest the scan input.
set die [$block getDieArea]
set orders {}
foreach region $regions chain $chain_of_region {
  set xs [lmap element $region {lindex $element 0}]
  set ys [lmap element $region {lindex $element 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  lassign [port_location scan_in\[$chain\]] port_x port_y
  set vertical_edge [expr {min($port_x - [$die xMin], [$die xMax] - $port_x) < $dbu}]

  # band pitch that balances the runs along the bands against the steps between them
  set pitch [expr {sqrt(2.0 * $width * $height / [llength $region])}]
  if {$vertical_edge} {
    set across_index 0
    set along_index 1
    set span $height
    set low [tcl::mathfunc::min {*}$ys]
    set near_low [expr {$port_y < $low + $span / 2}]
    set start_low [expr {$port_x - [$die xMin] < $dbu}]
  } else {
    set across_index 1
    set along_index 0
    set span $width
    set low [tcl::mathfunc::min {*}$xs]
    set near_low [expr {$port_x < $low + $span / 2}]
    set start_low [expr {$port_y - [$die yMin] < $dbu}]
  }
  set band_count [expr {max(1, int(round($span / $pitch)))}]
  set bands [lrepeat $band_count {}]
  foreach element $region {
    set band [expr {min($band_count - 1, int(double([lindex $element $along_index] - $low) / $span * $band_count))}]
    set members [lindex $bands $band]
    lappend members $element
    lset bands $band $members
  }
  if {!$near_low} {
    set bands [lreverse $bands]
  }
  set order {}
  set ascending $start_low
  foreach band $bands {
    set sorted [lsort -integer -index $across_index $band]
    if {!$ascending} {
      set sorted [lreverse $sorted]
    }
    foreach element $sorted {
      lappend order {*}[lindex $element 2]
    }
    set ascending [expr {!$ascending}]
  }
  dict set orders $chain $order
}

# STITCH
# SDFH has only QN, so each link inverts. The chain file records the order, and a bit
# leaves scan_out inverted once for every flop of its chain.
set chain_file [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [dict get $orders $chain]
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_[$flop getId]]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low. The port leaves the tie net for the last QN net, and a
  # tie cell left driving nothing goes.
  set port [$block findBTerm scan_out\[$chain\]]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  set drivers [$tie_net getITerms]
  if {[llength [$tie_net getBTerms]] == 0 && [llength $drivers] == 1} {
    set tie [[lindex $drivers 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$chain\] was driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order] inversions [llength $order]"
  foreach flop $order {
    puts $chain_file "  [$flop getName]"
  }
  puts "scan: chain $chain has [llength $order] flops"
}
close $chain_file

foreach inst [dict values $flops] {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan: [$inst getName] was left out of the chains"
  }
}

write_db $build_dir/3_2_scan.odb
