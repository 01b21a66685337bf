set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

# SUPPLY SHAPES
# Sign-off's IR check loads each partition at the centre of every M6 pin strap. The top
# adds a VDD and VSS strap group on M7 over each partition's centre line, and M8 bars
# next to every pin strap pair, so that each load point lies under an M7 strap of its
# net and that strap reaches an M8 bar within a fraction of a micron. The M8 bars run
# across the partition and tie into every M7 and M9 strap of their net that they cross.
# Sizes follow the grid of the release: 0.544 um on M7 (the widest that the M7 width
# table allows) and 1.6 um on M8, so that the release's own via arrays serve unchanged.
set m7_width [expr {round(0.544 * $dbu)}]
set m7_track [expr {round(0.064 * $dbu)}]
set m7_group_step [expr {round(0.640 * $dbu)}]
set m8_width [expr {round(1.6 * $dbu)}]
set m8_spacing [expr {round(1.0 * $dbu)}]
set m8_step [expr {round(0.04 * $dbu)}]
set m8_reach [expr {round(1.5 * $dbu)}]
set m8_served [expr {round(0.6 * $dbu)}]
set via6 [$block findVia via6_7_544_288_4_7_78_78]
set via7 [$block findVia via7_8_544_1600_21_7_78_78]
set via8 [$block findVia via8_9_1600_1600_14_14_114_114]
foreach via [list $via6 $via7 $via8] {
  if {$via eq "NULL"} {
    error "eco: a via array of the released grid is missing"
  }
}

# Existing supply shapes by layer: {net x0 y0 x1 y1}
set shapes [dict create M7 {} M8 {} M9 {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {[dict exists $shapes $layer]} {
        dict lappend shapes $layer [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set release $shapes

proc interval_gap {a0 a1 b0 b1} {
  return [expr {max($b0 - $a1, $a0 - $b1, 0)}]
}

proc overlaps {a0 a1 b0 b1} {
  return [expr {$a0 < $b1 && $b0 < $a1}]
}

# A bar [bottom, bottom + width] is free if it keeps the wide-metal spacing to every M8
# shape that shares part of its x span.
proc bar_is_free {bottom x0 x1} {
  upvar #0 shapes shapes m8_width m8_width m8_spacing m8_spacing grid_low grid_low grid_high grid_high
  if {$bottom < $grid_low || $bottom + $m8_width > $grid_high} {
    return 0
  }
  foreach shape [dict get $shapes M8] {
    lassign $shape net sx0 sy0 sx1 sy1
    if {![overlaps $x0 $x1 [expr {$sx0 - $m8_spacing}] [expr {$sx1 + $m8_spacing}]]} continue
    if {[interval_gap $bottom [expr {$bottom + $m8_width}] $sy0 $sy1] < $m8_spacing} {
      return 0
    }
  }
  return 1
}

proc node_served {net y x} {
  upvar #0 shapes shapes m8_served m8_served
  foreach shape [dict get $shapes M8] {
    lassign $shape shape_net sx0 sy0 sx1 sy1
    if {$shape_net ne $net || $sx0 > $x || $sx1 < $x} continue
    if {[interval_gap $y $y $sy0 $sy1] <= $m8_served} {
      return 1
    }
  }
  return 0
}

set swires [dict create]
foreach net_name {VDD VSS} {
  dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set added_m7 {}
set added_m8 {}
set count_v6 0
set count_v7 0
set count_v8 0

# PARTITIONS
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni {rhc_lane rhc_coarse}} continue
  set inst_name [$inst getName]
  set inst_box [$inst getBBox]

  # pin straps as {net y x0 x1 y0 y1}, lowest first
  set straps {}
  foreach net_name {VDD VSS} {
    foreach {layer rect} [join [[$inst findITerm $net_name] getGeometries]] {
      if {[$layer getName] ne "M6"} continue
      lappend straps [list $net_name [expr {([$rect yMin] + [$rect yMax]) / 2}] \
        [$rect xMin] [$rect xMax] [$rect yMin] [$rect yMax]]
    }
  }
  set straps [lsort -integer -index 1 $straps]
  if {[llength $straps] == 0} {
    error "eco: $inst_name has no M6 supply pins"
  }
  lassign [lindex $straps 0] - - strap_x0 strap_x1
  set centre [expr {($strap_x0 + $strap_x1) / 2}]
  set bar_x0 [$inst_box xMin]
  set bar_x1 [$inst_box xMax]

  # A bar must lie within the span of every release M7 and M9 strap over the
  # partition, so that it meets them all.
  set grid_low 0
  set grid_high 1e12
  foreach shape [concat [dict get $release M7] [dict get $release M9]] {
    lassign $shape - sx0 sy0 sx1 sy1
    if {$sx0 < $bar_x0 || $sx1 > $bar_x1} continue
    set grid_low [expr {max($grid_low, $sy0)}]
    set grid_high [expr {min($grid_high, $sy1)}]
  }

  # M8 BARS
  # Every load point that has no bar of its net within 0.6 um gets one, placed on
  # the M8 grid within reach of it. The bars of a partition are chosen together, lowest
  # first, so that each keeps the wide-metal spacing to the release's bars and to the
  # bar below it, and the sum of the squared distances from load point to bar is least.
  set nodes {}
  foreach strap $straps {
    lassign $strap net y
    if {![node_served $net $y $centre]} {
      lappend nodes [list $net $y]
    }
  }
  set unplaced_cost [expr {double(3 * $m8_reach) ** 2}]
  # states: top of the last bar -> {cost, bottoms}
  set states [dict create -1e12 [list 0.0 {}]]
  foreach node $nodes {
    lassign $node net y
    set candidates {}
    set low [expr {(($y - $m8_width - $m8_reach) / $m8_step) * $m8_step}]
    for {set bottom $low} {$bottom <= $y + $m8_reach} {incr bottom $m8_step} {
      if {[bar_is_free $bottom $bar_x0 $bar_x1]} {
        set distance [interval_gap $y $y $bottom [expr {$bottom + $m8_width}]]
        lappend candidates [list $bottom [expr {double($distance) ** 2}]]
      }
    }
    set next [dict create]
    dict for {top state} $states {
      lassign $state cost bottoms
      set options [list [list none $unplaced_cost $top]]
      foreach candidate $candidates {
        lassign $candidate bottom bar_cost
        if {$bottom - $top >= $m8_spacing} {
          lappend options [list $bottom $bar_cost [expr {$bottom + $m8_width}]]
        }
      }
      foreach option $options {
        lassign $option bottom bar_cost new_top
        set new_cost [expr {$cost + $bar_cost}]
        if {![dict exists $next $new_top] || $new_cost < [lindex [dict get $next $new_top] 0]} {
          dict set next $new_top [list $new_cost [concat $bottoms [list $bottom]]]
        }
      }
    }
    set states $next
  }
  set best_cost 1e30
  dict for {top state} $states {
    if {[lindex $state 0] < $best_cost} {
      lassign $state best_cost best
    }
  }
  foreach node $nodes bottom $best {
    lassign $node net y
    if {$bottom eq "none"} {
      puts [format "eco: %s %s pin strap at %.3f um has no bar within reach" $inst_name $net \
        [expr {$y / double($dbu)}]]
      continue
    }
    set bar [list $net $bar_x0 $bottom $bar_x1 [expr {$bottom + $m8_width}]]
    dict lappend shapes M8 $bar
    lappend added_m8 $bar
    puts [format "eco: %s %s bar at %.3f to %.3f um for the pin strap at %.3f um" $inst_name $net \
      [expr {$bottom / double($dbu)}] [expr {($bottom + $m8_width) / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  # M7 STRAPS
  # A net whose M7 straps miss the centre line gets one there, on the M7 track grid of the
  # release's straps. The net whose nearest M9 strap lies farther from the centre line
  # has the longer M8 path, so it is placed first and lies closest. Where the second
  # net's strap cannot cover the line, it gets one on each side of it.
  set low [lindex $straps 0 4]
  set high [lindex $straps end 5]
  foreach shape [dict get $shapes M8] {
    lassign $shape net sx0 sy0 sx1 sy1
    if {$sx0 > $centre || $sx1 < $centre} continue
    if {$sy1 < [$inst_box yMin] || $sy0 > [$inst_box yMax]} continue
    set low [expr {min($low, $sy0)}]
    set high [expr {max($high, $sy1)}]
  }
  set m9_distance [dict create VDD 1e12 VSS 1e12]
  foreach shape [dict get $shapes M9] {
    lassign $shape net sx0 - sx1
    set distance [expr {abs(($sx0 + $sx1) / 2 - $centre)}]
    if {$distance < [dict get $m9_distance $net]} {
      dict set m9_distance $net $distance
    }
  }
  set order [lsort -real -decreasing -stride 2 -index 1 [list VDD [dict get $m9_distance VDD] VSS [dict get $m9_distance VSS]]]
  lassign [dict get $shapes M7] reference
  lassign $reference - reference_x0 - reference_x1
  set phase [expr {(($reference_x0 + $reference_x1) / 2) % $m7_track}]
  set nearest [expr {round(double($centre - $phase) / $m7_track) * $m7_track + $phase}]
  foreach {net -} $order {
    set covered 0
    set left {}
    set right {}
    for {set step 0} {$step <= 24} {incr step} {
      foreach x [list [expr {$nearest - $step * $m7_track}] [expr {$nearest + $step * $m7_track}]] {
        set x0 [expr {$x - $m7_width / 2}]
        set x1 [expr {$x + $m7_width / 2}]
        set free 1
        foreach other [dict get $shapes M7] {
          lassign $other other_net ox0 oy0 ox1 oy1
          if {![overlaps $low $high $oy0 $oy1]} continue
          if {$other_net eq $net && $ox0 <= $centre && $ox1 >= $centre} {
            set covered 1
          }
          if {[overlaps $x0 $x1 [expr {$ox0 - $m7_group_step + $m7_width}] [expr {$ox1 + $m7_group_step - $m7_width}]]} {
            set free 0
          }
        }
        if {!$free} continue
        if {$x <= $centre && $left eq ""} {
          set left $x
        }
        if {$x >= $centre && $right eq ""} {
          set right $x
        }
      }
    }
    if {$covered} {
      puts "eco: $inst_name $net M7 strap of the release already on the centre line"
      continue
    }
    set places {}
    foreach x [list $left $right] {
      if {$x ne "" && $x - $m7_width / 2 <= $centre && $x + $m7_width / 2 >= $centre} {
        set places [list $x]
      }
    }
    if {$places eq ""} {
      set places [lsearch -all -inline -not [list $left $right] {}]
    }
    foreach x $places {
      set shape [list $net [expr {$x - $m7_width / 2}] $low [expr {$x + $m7_width / 2}] $high]
      dict lappend shapes M7 $shape
      lappend added_m7 $shape
      puts [format "eco: %s %s M7 strap at x %.3f um, y %.3f to %.3f um" $inst_name $net \
        [expr {$x / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]

      # V6 onto every pin strap of the net
      foreach pin $straps {
        lassign $pin pin_net y
        if {$pin_net ne $net} continue
        odb::dbSBox_create [dict get $swires $net] $via6 $x $y STRIPE
        incr count_v6
      }
    }
  }
}

# METAL
foreach shape $added_m7 {
  lassign $shape net x0 y0 x1 y1
  odb::dbSBox_create [dict get $swires $net] [$tech findLayer M7] $x0 $y0 $x1 $y1 STRIPE
}
foreach shape $added_m8 {
  lassign $shape net x0 y0 x1 y1
  odb::dbSBox_create [dict get $swires $net] [$tech findLayer M8] $x0 $y0 $x1 $y1 STRIPE
}

# V7 AND V8
# A new bar meets every M7 and M9 strap of its net that it crosses whole, and a new M7
# strap meets every M8 bar of its net, old or new.
proc crossings {vertical horizontal} {
  set result {}
  foreach strap $vertical {
    lassign $strap net x0 y0 x1 y1
    foreach bar $horizontal {
      lassign $bar bar_net bx0 by0 bx1 by1
      if {$bar_net ne $net} continue
      if {$x0 >= $bx0 && $x1 <= $bx1 && $by0 >= $y0 && $by1 <= $y1} {
        lappend result [list $net [expr {($x0 + $x1) / 2}] [expr {($by0 + $by1) / 2}]]
      }
    }
  }
  return $result
}
set old_m7 [lrange [dict get $shapes M7] 0 end-[llength $added_m7]]
set old_m8 [lrange [dict get $shapes M8] 0 end-[llength $added_m8]]
set v7 [concat [crossings $old_m7 $added_m8] [crossings $added_m7 $added_m8] [crossings $added_m7 $old_m8]]
foreach via $v7 {
  lassign $via net x y
  odb::dbSBox_create [dict get $swires $net] $via7 $x $y STRIPE
  incr count_v7
}
foreach via [crossings [dict get $shapes M9] $added_m8] {
  lassign $via net x y
  odb::dbSBox_create [dict get $swires $net] $via8 $x $y STRIPE
  incr count_v8
}
foreach bar $added_m8 {
  lassign $bar net x0 y0 x1 y1
  set tied [dict create V7 0 V8 0]
  foreach {cut vertical} [list V7 [dict get $shapes M7] V8 [dict get $shapes M9]] {
    dict set tied $cut [llength [crossings $vertical [list $bar]]]
  }
  if {[dict get $tied V7] == 0 || [dict get $tied V8] == 0} {
    error "eco: the $net bar at y [expr {$y0 / double($dbu)}] um meets no M7 or no M9 strap"
  }
}
puts "eco: [llength $added_m7] M7 straps, [llength $added_m8] M8 bars, $count_v6 V6, $count_v7 V7 and $count_v8 V8 arrays added"

# DISPLACED SIGNAL WIRES
# Every signal or clock net with an M7 wire or via within reach of a new strap loses its
# wires and is routed again. The reach covers the wide spacing of the clock trunks'
# non-default rule.
set reach [expr {round(0.15 * $dbu)}]
proc near_new_strap {x0 y0 x1 y1} {
  upvar #0 added_m7 added_m7 reach reach
  foreach strap $added_m7 {
    lassign $strap - sx0 sy0 sx1 sy1
    if {[overlaps $x0 $x1 [expr {$sx0 - $reach}] [expr {$sx1 + $reach}]] &&
        [overlaps $y0 $y1 [expr {$sy0 - $reach}] [expr {$sy1 + $reach}]]} {
      return 1
    }
  }
  return 0
}

set displaced {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set previous {}
  set hit 0
  while {!$hit && [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous [expr {$op == $odb::dbWireDecoder_JUNCTION ? [lrange [$decoder getPoint] 0 1] : {}}]
      continue
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [[$via getTopLayer] getName]
      if {$layer eq "M7" && $previous ne ""} {
        lassign $previous x y
        set hit [near_new_strap [expr {$x - 50}] [expr {$y - 50}] [expr {$x + 50}] [expr {$y + 50}]]
      }
      continue
    }
    # a patch is taken as a box of 0.2 um round the point that it follows
    if {$op == $odb::dbWireDecoder_RECT} {
      if {$layer eq "M7" && $previous ne ""} {
        lassign $previous x y
        set hit [near_new_strap [expr {$x - 200}] [expr {$y - 200}] [expr {$x + 200}] [expr {$y + 200}]]
      }
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    set point [lrange [$decoder getPoint] 0 1]
    if {$layer eq "M7"} {
      if {$previous eq ""} {
        set previous $point
      }
      lassign $previous x0 y0
      lassign $point x1 y1
      set half 50
      set hit [near_new_strap [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
    }
    set previous $point
  }
  if {$hit} {
    lappend displaced $net
  }
}
set displaced_names [lsort [lmap net $displaced {$net getName}]]
puts "eco: [llength $displaced] nets displaced: $displaced_names"

# REROUTE
# The supply shapes are in place before the incremental global route starts, so that
# the router sees them as blockages.
set rerouted [llength $displaced]
if {$rerouted > 0} {
  global_route -start_incremental
  foreach net $displaced {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set markers 0
  if {[file exists $report_dir/eco_drc.rpt]} {
    set file [open $report_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  if {$markers > 0} {
    error "eco: $markers router markers left, see $report_dir/eco_drc.rpt"
  }
}
global_connect

# FIGURES
set file [open $report_dir/eco_figures.txt w]
puts $file "m7_straps [llength $added_m7]"
puts $file "m8_bars [llength $added_m8]"
puts $file "v6_arrays $count_v6"
puts $file "v7_arrays $count_v7"
puts $file "v8_arrays $count_v8"
puts $file "signal_nets_rerouted $rerouted"
close $file
puts "eco: $rerouted signal nets rerouted"

# VIEWS
# As the release's finishing stage writes them: database, DEF for the GDS stream, and
# the netlist without taps or fill.
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
set physical_only {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match TAPCELL* $master_name] || [string match FILLER* $master_name]} {
    lappend physical_only $master_name
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $eco_dir/6_final.v

# LAYOUT PICTURES
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $eco_dir/6_final.png
# supply metal on M7 and M8 alone
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M9 V0 V1 V2 V3 V4 V5 V6 V8 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} $eco_dir/6_supply.png
