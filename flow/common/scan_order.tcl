# SCAN ORDER ON THE TREE
# The chains stitched at placement follow location alone, so most links join registers
# whose clock paths part near the root. With 5% OCV the unshared part of the two paths
# costs the link its hold slack, and the 15 ps repair margin then buys a buffer on almost
# every such link (whole-14: 4,329 of 4,896 links across clock gates in the lane, 96 of
# 1,486 within one leaf). Each run of a chain between its port and its lockup latches is
# therefore walked again in the order of the tree just built: depth first from the root,
# so that the registers of one leaf follow one another and each step to the next leaf or
# gate goes to the nearest branch. Membership, length and ends of every chain stay.
# Expects $block, $build_dir and the stitch stage's chain file.

proc scan_order_is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The pin or port that drives an input pin, past any buffers
proc scan_order_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [lindex [$net getBTerms] 0]
    }
    if {![scan_order_is_buffer [$driver getInst]]} {
      return $driver
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# Clock tree instances above a register, root first. The walk passes buffers and clock
# gates and stops at any other driver (a port, a test clock mux, a black box pin).
proc scan_order_clock_path {flop} {
  set path {}
  set iterm [$flop findITerm CLK]
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend path [$inst getName]
    if {[scan_order_is_buffer $inst]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return [lreverse $path]
}

proc scan_order_distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Depth-first walk of the tree above the given registers. At each branch the nearest item
# to the last register taken comes next, a register by its place and a subtree by the
# centre of its registers.
proc scan_order_walk {flops start} {
  set children {}
  set sinks {}
  set sums {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set parent /
    foreach node [scan_order_clock_path $flop] {
      dict set children $parent $node 1
      set parent $node
      set sum {0 0 0}
      if {[dict exists $sums $node]} {
        set sum [dict get $sums $node]
      }
      lassign $sum sum_x sum_y count
      dict set sums $node [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }
    dict lappend sinks $parent $flop
  }
  set ::scan_order_result {}
  scan_order_visit / $start $children $sinks $sums
  return $::scan_order_result
}

proc scan_order_visit {node point children sinks sums} {
  set items {}
  if {[dict exists $sinks $node]} {
    foreach flop [dict get $sinks $node] {
      lappend items [list flop $flop [$flop getLocation]]
    }
  }
  if {[dict exists $children $node]} {
    foreach child [dict keys [dict get $children $node]] {
      lassign [dict get $sums $child] sum_x sum_y count
      lappend items [list node $child [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set distance [scan_order_distance $point [lindex $item 2]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object location
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend ::scan_order_result $object
      set point $location
    } else {
      set point [scan_order_visit $object $point $children $sinks $sums]
    }
  }
  return $point
}

# A synchronizer's first stage keeps its second stage right behind it, so that its output
# feeds no other register in either mode, and no run ends on a first stage.
proc scan_order_follower {flop members} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [dict exists $members [$inst getName]]} {
          return $inst
        }
        if {[scan_order_is_buffer $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

proc scan_order_pairs {order} {
  set members {}
  foreach flop $order {
    dict set members [$flop getName] 1
  }
  set followers {}
  foreach flop $order {
    if {[string match *stage1* [$flop getName]]} {
      set follower [scan_order_follower $flop $members]
      if {$follower ne ""} {
        dict set followers [$flop getName] $follower
      }
    }
  }
  set followed [lmap follower [dict values $followers] {$follower getName}]
  set paired {}
  foreach flop $order {
    if {[$flop getName] in $followed} continue
    lappend paired $flop
    if {[dict exists $followers [$flop getName]]} {
      lappend paired [dict get $followers [$flop getName]]
    }
  }
  set position [llength $paired]
  while {[string match *stage1* [[lindex $paired [incr position -1]] getName]]} {}
  return [concat [lreplace $paired $position $position] [list [lindex $paired $position]]]
}

proc scan_order_leaf_changes {order} {
  set changes 0
  set previous ""
  foreach flop $order {
    set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# The pin that takes the run's last output: a lockup latch's D, the scan_out port, or the
# port buffer that drives it.
proc scan_order_tail_load {flop} {
  set pending [list [[$flop findITerm QN] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match DLL* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $iterm
      }
      if {[scan_order_is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 1
              && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
            return $iterm
          }
          lappend pending $output
        }
      }
    }
  }
  return NULL
}

proc scan_order_qn_net {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    [$flop findITerm QN] connect $net
  }
  return $net
}

# READ THE CHAINS
set chain_file [open $build_dir/scan_chains.txt]
set scan_chains {}
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set scan_chains $chain header $line
    dict set scan_chains $chain members {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan order: no register $name"
    }
    dict with scan_chains $chain {
      lappend members $inst
    }
  }
}
close $chain_file

# RUNS
# A run ends where the next register's SI is not fed by the register before it.
set moved_latches 0
set before_total 0
set after_total 0
set scan_orders {}
dict for {chain entry} $scan_chains {
  set members [dict get $entry members]
  set runs {}
  set run {}
  foreach flop $members {
    set source [scan_order_source [$flop findITerm SI]]
    if {[llength $run] && !([string match *dbITerm $source] && [$source getInst] eq [lindex $run end])} {
      lappend runs $run
      set run {}
    }
    lappend run $flop
  }
  lappend runs $run

  set order {}
  foreach run $runs {
    set head_net [[[lindex $run 0] findITerm SI] getNet]
    set tail_load [scan_order_tail_load [lindex $run end]]
    if {$head_net eq "NULL" || $tail_load eq "NULL"} {
      error "scan order: chain $chain, the run from [[lindex $run 0] getName] has no input or no output"
    }
    set start [[lindex $run 0] getLocation]
    set walked [scan_order_pairs [scan_order_walk $run $start]]
    if {[llength $walked] != [llength $run]} {
      error "scan order: chain $chain, a run of [llength $run] registers came out with [llength $walked]"
    }
    set before [scan_order_leaf_changes $run]
    set after [scan_order_leaf_changes $walked]
    incr before_total $before
    incr after_total $after

    # REWIRE
    foreach flop $run {
      [$flop findITerm SI] disconnect
    }
    set net $head_net
    foreach flop $walked {
      [$flop findITerm SI] connect $net
      set net [scan_order_qn_net $flop]
    }
    $tail_load disconnect
    $tail_load connect $net
    if {[string match *dbITerm $tail_load] && [string match DLL* [[[$tail_load getInst] getMaster] getName]]} {
      set latch [$tail_load getInst]
      [$latch findITerm CLK] disconnect
      [$latch findITerm CLK] connect [[[lindex $walked end] findITerm CLK] getNet]
      lassign [[lindex $walked end] getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr moved_latches
    }
    puts "scan order: chain $chain, run of [llength $run] from [[lindex $walked 0] getName],\
      leaf changes $before before, $after after"
    lappend order {*}$walked
  }
  dict set scan_orders $chain $order
}
puts "scan order: leaf changes along the chains $before_total before, $after_total after"

# LONG LINKS
# A level may set scan_order_buffer_span (um). A link longer than that then gets a buffer
# of its own at the launching register, so that its wire hangs on a net of two pins rather
# than on the register's functional net.
set long_links 0
if {[info exists scan_order_buffer_span]} {
  set limit [expr {$scan_order_buffer_span * [$block getDbUnitsPerMicron]}]
  set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  dict for {chain order} $scan_orders {
    set loads {}
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
      lappend loads [list $launch [$capture findITerm SI]]
    }
    set tail_load [scan_order_tail_load [lindex $order end]]
    if {[string match *dbITerm $tail_load]} {
      lappend loads [list [lindex $order end] $tail_load]
    }
    foreach entry $loads {
      lassign $entry launch load
      if {[$load getNet] ne [[$launch findITerm QN] getNet]} continue
      lassign [$launch getLocation] x y
      lassign [[$load getInst] getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) <= $limit} continue
      set source_net [$load getNet]
      set name "scan_link_buffer_$long_links"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $load disconnect
      [$buffer findITerm A] connect $source_net
      [$buffer findITerm Y] connect $branch
      $load connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr long_links
    }
  }
  puts "scan order: $long_links links longer than $scan_order_buffer_span um buffered"
}

# Buffers that fed only the old links now drive nothing. Spares drive nothing either,
# and stay.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![scan_order_is_buffer $inst] || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} continue
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}
puts "scan order: $removed buffers left without loads removed"
if {$moved_latches || $long_links} {
  detailed_placement
}

# CHAIN FILE
# Same form as the stitch stage's, in the new order.
set chain_file [open $build_dir/scan_chains_tree.txt w]
dict for {chain order} $scan_orders {
  puts $chain_file [dict get $scan_chains $chain header]
  foreach flop $order {
    puts $chain_file "  [$flop getName]"
  }
}
close $chain_file
