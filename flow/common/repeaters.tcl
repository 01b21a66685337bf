# REPEATERS ON LONG ROUTED NETS
# A two-pin net that the router took round a partition can stay over the slew limit with
# the strongest driver. It gets one buffer on its routed wire, at the point that lies
# farthest from both pins, which on a detour is the middle of the channel that it runs
# through. The point is read from the wire itself, since the global router never crosses
# a partition and a straight-line location would fall on the block.
proc wire_far_point {net source sink} {
  lassign $source source_x source_y
  lassign $sink sink_x sink_y
  set step [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
  set best -1
  set best_point {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT
        || $op == $odb::dbWireDecoder_VWIRE} {
      set previous {}
      continue
    }
    if {$op == $odb::dbWireDecoder_JUNCTION} {
      set previous [lrange [$decoder getPoint] 0 1]
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    set point [lrange [$decoder getPoint] 0 1]
    if {$previous eq ""} {
      set previous $point
    }

    # each segment sampled every half micron
    lassign $previous x0 y0
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set offset 0} {$offset <= $length} {incr offset $step} {
      if {$x0 != $x1} {
        set x [expr {$x0 + ($x1 > $x0 ? $offset : -$offset)}]
        set y $y0
      } else {
        set x $x0
        set y [expr {$y0 + ($y1 > $y0 ? $offset : -$offset)}]
      }
      set distance [expr {min(abs($x - $source_x) + abs($y - $source_y),
                              abs($x - $sink_x) + abs($y - $sink_y))}]
      if {$distance > $best} {
        set best $distance
        set best_point [list $x $y]
      }
    }
    set previous $point
  }
  return $best_point
}

proc add_repeaters {corner buffer {prefix repeater}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      error "repeaters: no instance $inst_name from the slew report"
    }
    set net [[$inst findITerm $pin_name] getNet]
    dict set nets [$net getName] $net
  }

  set added 0
  dict for {name net} $nets {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0 || [$net getWire] eq "NULL"} {
      continue
    }
    set source ""
    set sink ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      } else {
        set sink $iterm
      }
    }
    if {$source eq "" || $sink eq ""} {
      continue
    }
    # getAvgXY returns a success flag ahead of the point
    set point [wire_far_point $net [lrange [$source getAvgXY] 1 2] [lrange [$sink getAvgXY] 1 2]]
    lassign $point x y
    set sink_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    insert_buffer -buffer_cell $buffer -net [get_nets $name] -load_pins [get_pins $sink_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    puts [format "repeaters: %s to %s, buffer at (%.2f, %.2f)" $name $sink_name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr added
  }
  return $added
}

# SLEW AFTER A REROUTE
# Each pin over its limit at either corner gets a repeater in the middle of its routed
# wire where its net has two pins, or else a stronger driver. A net of several pins whose
# driver is already the strongest, or is a partition's output, is buffered by
# repair_design alone. Partition pins carry their own limits in the views, so the shared base_,
# heat_ and dose_ nets are mended here as well. Returns the number of pins over and the
# number of cells added or resized.
proc mend_slew {dont_use buffer prefix} {
  set block [ord::get_db_block]
  set over_pins {}
  set two_pin 0
  set drivers {}
  set buffered {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    foreach line [split [sta::redirect_string_end] "\n"] {
      if {![string match *VIOLATED* $line]} continue
      if {![regexp {^(\S+)/(\S+)\s+\S+\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name slew]} {
        puts "slew: not mended, $line"
        dict set over_pins [lindex $line 0] [lindex $line 2]
        continue
      }
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst eq "NULL"} {
        error "slew: no instance $inst_name from the slew report"
      }
      set pin $inst_name/$pin_name
      if {![dict exists $over_pins $pin] || $slew > [dict get $over_pins $pin]} {
        dict set over_pins $pin $slew
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        incr two_pin
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![[$driver getMaster] isBlock] && ![$driver isDoNotTouch]
            && [stronger_master [$driver getMaster] $dont_use] ne ""} {
          dict set drivers [$driver getName] $driver
        } else {
          dict set buffered [$net getName] 1
        }
      }
    }
  }
  dict for {pin slew} $over_pins {
    puts "slew: $pin at $slew ps"
  }
  set changed [swap_stronger $drivers $dont_use]
  if {$two_pin > 0} {
    incr changed [add_repeaters slow $buffer $prefix]
  }
  # The repair reads placement estimates at the caller's wire RC, since it does not read
  # routed parasitics (EST-0027), and every other net is held for it.
  if {[dict size $buffered] > 0} {
    puts "slew: repair_design for [join [dict keys $buffered] {, }]"
    set held {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $buffered [$net getName]]} continue
      $net setDoNotTouch 1
      lappend held $net
    }
    estimate_parasitics -placement
    set count [llength [$block getInsts]]
    repair_design -slew_margin 20
    incr changed [expr {[llength [$block getInsts]] - $count}]
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
  puts "slew: [dict size $over_pins] pins over, $changed cells added or resized"
  return [list [dict size $over_pins] $changed]
}
