# Dedicated clock drivers for macro clock pins, built after the register trees

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Disconnect a macro clock pin from its tree net and return that net
proc detach_clock_pin {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  $iterm disconnect
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Repeaters from a source location to the sinks, along an L-shaped path that runs
# across first and then down (or down first), one stage every step_um. With at_source,
# the first stage stands at the source, so that the source net stays short when several
# chains share it. With via_x, the path runs across to via_x, down, and across to the
# sinks, so that it can follow a channel between blocks. Legalization later moves any
# stage that lands on a block to the nearest row.
proc build_clock_chain {name source_net source_xy sink_iterms {step_um 80} {at_source 0} {down_first 0} {via_x ""}} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach iterm $sink_iterms {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set sink_x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
  set sink_y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
  lassign $source_xy source_x source_y
  if {$via_x ne ""} {
    set corners [list $source_x $source_y $via_x $source_y $via_x $sink_y $sink_x $sink_y]
  } elseif {$down_first} {
    set corners [list $source_x $source_y $source_x $sink_y $sink_x $sink_y]
  } else {
    set corners [list $source_x $source_y $sink_x $source_y $sink_x $sink_y]
  }
  set length 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set stages [expr {max(1, int(ceil(double($length) / [dbu $step_um])))}]

  set net $source_net
  for {set stage 1} {$stage <= $stages + $at_source} {incr stage} {
    set along [expr {$length * ($stage - $at_source) / $stages}]
    foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set x $x1
      set y $y1
      if {$along <= $leg} {
        set fraction [expr {$leg > 0 ? double($along) / $leg : 0.0}]
        set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
        set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
        break
      }
      set along [expr {$along - $leg}]
    }
    set buffer [new_buffer BUFx12_ASAP7_75t_L ${name}_stage$stage $x $y]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach iterm $sink_iterms {
    $iterm connect $net
  }
  return [list $name [$block findInst ${name}_stage1] 0]
}

# Delay buffers ahead of the first stage of a chain. Each added buffer takes over the
# first stage's input net.
proc pad_clock_chain {chain_var} {
  upvar $chain_var chain
  lassign $chain name first count
  set block [ord::get_db_block]
  incr count
  set input [$first findITerm A]
  set source [$input getNet]
  lassign [$first getLocation] x y
  set pad [new_buffer BUFx4_ASAP7_75t_L ${name}_pad$count $x $y]
  [$pad findITerm A] connect $source
  set net [odb::dbNet_create $block ${name}_pad_net$count]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$pad findITerm Y] connect $net
  set chain [list $name $pad $count]
}

# Mean of early and late clock arrival at a pin, in ps
proc clock_arrival_ps {pin_name clock_name {corner slow}} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $arrivals $clock_name $corner] * 1e12}]
}

proc register_latency_ps {clock_name {corner slow}} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock_name] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

# Pad a chain until its sink pin is clocked no earlier than the target, within half a
# delay buffer (8 ps at SS)
proc pad_to_target {chain_var sink_pin clock_name target_ps {corner slow} {tolerance_ps 8}} {
  upvar $chain_var chain
  set arrival [clock_arrival_ps $sink_pin $clock_name $corner]
  while {$arrival < $target_ps - $tolerance_ps && [lindex $chain 2] < 24} {
    pad_clock_chain chain
    set arrival [clock_arrival_ps $sink_pin $clock_name $corner]
  }
  puts [format "clock: %-28s %2d delay buffers, %s at %.1f ps, target %.1f ps (%s)" \
    [lindex $chain 0] [lindex $chain 2] $sink_pin $arrival $target_ps $corner]
  return $arrival
}

# Mean insertion delay of a partition's registers, in ps, from its timing view. The
# view gives the earliest and the latest register (min and max clock tree path). In
# flat timing of both routed partitions, at both corners, the mean register lay 0.18
# of that spread before the latest, within 5 ps.
proc view_insertion_ps {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "clock: $lib_file is not in ps"
  }
  set clock_pin [string first {pin("clk")} $text]
  foreach side {max min} {
    set start [string first ${side}_clock_tree_path $text $clock_pin]
    if {$start < 0 || ![regexp -start $start {values\("([-0-9.]+)"\)} $text -> value]} {
      error "clock: no $side clock tree path on the clk pin of $lib_file"
    }
    set $side $value
  }
  return [expr {$max - 0.18 * ($max - $min)}]
}

# How much later than the core registers the registers behind a test clock mux are
# clocked in shift mode, in ps at each corner. The tree behind the mux is the same in
# both modes, so only the mux output is read in shift mode, and the delay behind it is
# taken from the functional clock. Parasitics must be current.
proc shift_offset_ps {mux_name clock_name} {
  lassign [::clock_arrival::measure clk] name pins core_means
  lassign [::clock_arrival::measure $clock_name] name pins domain_means
  set output [lindex [[get_pins $mux_name/Y] vertices] 0]
  set functional [::clock_arrival::at_vertex $output rise]
  set_case_analysis 1 [get_ports test_mode]
  sta::worst_slack_cmd max
  set shift [::clock_arrival::at_vertex $output rise]
  set_case_analysis 0 [get_ports test_mode]
  set offset {}
  foreach corner {slow fast} {
    dict set offset $corner [expr {([dict get $shift clk $corner] + [dict get $domain_means $corner]
      - [dict get $functional $clock_name $corner] - [dict get $core_means $corner]) * 1e12}]
  }
  return $offset
}

# Register clock pins of a clock, as odb terminals with their arrival in ps
proc register_arrivals {clock_name {corner slow}} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock_name] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict set arrivals [$inst findITerm [get_property $pin lib_pin_name]] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $arrivals
}

# Clock input of a tree cell: a buffer's A or a clock gate's CLK
proc tree_input {inst} {
  set master_name [[$inst getMaster] getName]
  if {[string match BUF* $master_name]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master_name]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Leaf nets whose registers lie further apart than span_um get a buffer for each
# bucket_um square of registers, placed at their centre, so that no register hangs
# at the end of a long leaf wire.
proc local_leaf_buffers {clock_names span_um bucket_um} {
  set block [ord::get_db_block]
  set leaves {}
  foreach clock_name $clock_names {
    foreach iterm [dict keys [register_arrivals $clock_name]] {
      dict lappend leaves [$iterm getNet] $iterm
    }
  }
  set count 0
  dict for {net sinks} $leaves {
    if {[llength $sinks] != [llength [$net getITerms]] - 1} continue
    set buckets {}
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
      dict lappend buckets [list [expr {$x / [dbu $bucket_um]}] [expr {$y / [dbu $bucket_um]}]] $iterm
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$span <= [dbu $span_um] || [dict size $buckets] < 2} continue
    dict for {key members} $buckets {
      set x 0
      set y 0
      foreach iterm $members {
        lassign [pin_centre $iterm] member_x member_y
        incr x $member_x
        incr y $member_y
      }
      set master [expr {[llength $members] > 6 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      set name clk_local_$count
      set buffer [new_buffer $master $name [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
      set local [odb::dbNet_create $block ${name}_net]
      $local setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $local
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $local
      }
      incr count
    }
  }
  return $count
}

# Delay buffers ahead of the tree cells whose registers are clocked early, so that most
# flops of the clock are reached within about one buffer of each other. The target is
# the 95th percentile of the flops' arrivals, so that a few flops at the end of a long
# wire do not set it. A cell takes as many buffers as the 90th percentile of its flops
# is short of the target, less what the cells above it took, so that a clock gate is
# delayed ahead of its gated tree and not inside it, which would leave its gating check
# early. A flop on a net that also feeds tree cells takes its own buffers.
proc balance_register_tree {clock_name step_ps {corner slow}} {
  set arrivals [register_arrivals $clock_name $corner]
  set target [percentile [dict values $arrivals] 0.95]
  set below {}
  set parent {}
  dict for {iterm arrival} $arrivals {
    set net [$iterm getNet]
    while {1} {
      set inst [net_driver $net]
      if {$inst eq "NULL" || [tree_input $inst] eq "NULL"} break
      dict lappend below $inst $arrival
      set net [[tree_input $inst] getNet]
      set above [net_driver $net]
      if {$above eq "NULL" || [tree_input $above] eq "NULL"} break
      dict set parent $inst $above
    }
  }
  set pads 0
  set given {}
  foreach inst [lsort -command [list compare_depth $parent] [dict keys $below]] {
    set late [percentile [dict get $below $inst] 0.9]
    set count [expr {int(($target - $late - [given_above $parent $given $inst]) / $step_ps)}]
    if {$count < 1} continue
    dict set given $inst [expr {$count * $step_ps}]
    set chain [list clk_balance_[$inst getId] $inst 0]
    for {set pad 0} {$pad < $count} {incr pad} {
      pad_clock_input chain
    }
    incr pads $count
  }
  dict for {iterm arrival} $arrivals {
    set net [$iterm getNet]
    set shared 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [tree_input [$load getInst]] eq $load} {
        set shared 1
      }
    }
    if {!$shared} continue
    set driver [net_driver $net]
    set above [expr {[dict exists $below $driver] ? [given_above $parent $given $driver]
      + ([dict exists $given $driver] ? [dict get $given $driver] : 0) : 0}]
    set count [expr {int(($target - $arrival - $above) / $step_ps)}]
    if {$count < 1} continue
    set pad_net $net
    set name clk_balance_[[$iterm getInst] getId]
    for {set pad 1} {$pad <= $count} {incr pad} {
      lassign [[$iterm getInst] getLocation] x y
      set buffer [new_buffer BUFx4_ASAP7_75t_L ${name}_pad$pad $x $y]
      [$buffer findITerm A] connect $pad_net
      set pad_net [odb::dbNet_create [ord::get_db_block] ${name}_pad_net$pad]
      $pad_net setSigType CLOCK
      [$buffer findITerm Y] connect $pad_net
    }
    $iterm disconnect
    $iterm connect $pad_net
    incr pads $count
  }
  return $pads
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc given_above {parent given inst} {
  set above 0
  while {[dict exists $parent $inst]} {
    set inst [dict get $parent $inst]
    if {[dict exists $given $inst]} {
      set above [expr {$above + [dict get $given $inst]}]
    }
  }
  return $above
}

proc compare_depth {parent first second} {
  return [expr {[tree_depth $parent $first] - [tree_depth $parent $second]}]
}

proc tree_depth {parent inst} {
  set depth 0
  while {[dict exists $parent $inst]} {
    set inst [dict get $parent $inst]
    incr depth
  }
  return $depth
}

# As pad_clock_chain, for a tree cell of any kind
proc pad_clock_input {chain_var} {
  upvar $chain_var chain
  lassign $chain name first count
  set block [ord::get_db_block]
  incr count
  set input [tree_input $first]
  set source [$input getNet]
  lassign [$first getLocation] x y
  set pad [new_buffer BUFx4_ASAP7_75t_L ${name}_pad$count $x $y]
  [$pad findITerm A] connect $source
  set net [odb::dbNet_create $block ${name}_pad_net$count]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$pad findITerm Y] connect $net
  set chain [list $name $pad $count]
}

# Buffers of a clock's register tree, from the registers up to the first cell that is no
# tree cell, deepest first
proc tree_buffers {clock_name} {
  set depth {}
  foreach iterm [dict keys [register_arrivals $clock_name]] {
    set path {}
    set net [$iterm getNet]
    while {1} {
      set inst [net_driver $net]
      if {$inst eq "NULL" || [tree_input $inst] eq "NULL"} break
      lappend path $inst
      set net [[tree_input $inst] getNet]
    }
    set level [llength $path]
    foreach inst $path {
      if {![dict exists $depth $inst] || [dict get $depth $inst] < $level} {
        dict set depth $inst $level
      }
      incr level -1
    }
  }
  set buffers {}
  foreach inst [dict keys $depth] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [list [dict get $depth $inst] $inst]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $buffers] {lindex $entry 1}]
}

# Tree sinks that lie across u_coarse from their driver, with both inside its width,
# are driven through the nearer channel beside it by a chain of their own
proc channel_tree_nets {clock_names} {
  set block [ord::get_db_block]
  set coarse [[$block findInst u_coarse] getBBox]
  set west_channel [expr {([[[$block findInst u_lane0] getBBox] xMax] + [$coarse xMin]) / 2}]
  set east_channel [expr {([$coarse xMax] + [[[$block findInst u_lane3] getBBox] xMin]) / 2}]
  set count 0
  foreach clock_name $clock_names {
    foreach inst [tree_buffers $clock_name] {
      set output [$inst findITerm Y]
      set net [$output getNet]
      lassign [pin_centre $output] driver_x driver_y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_centre $iterm] sink_x sink_y
        set inside [expr {min($driver_x, $sink_x) > [$coarse xMin] && max($driver_x, $sink_x) < [$coarse xMax]}]
        set across [expr {min($driver_y, $sink_y) < [$coarse yMin] && max($driver_y, $sink_y) > [$coarse yMax]}]
        if {!$inside || !$across} continue
        set middle [expr {($driver_x + $sink_x) / 2}]
        set channel [expr {abs($middle - $west_channel) < abs($middle - $east_channel) ? $west_channel : $east_channel}]
        $iterm disconnect
        build_clock_chain ${clock_name}_channel$count $net [list $driver_x $driver_y] [list $iterm] 80 0 0 $channel
        incr count
      }
    }
  }
  return $count
}

# Leaf buffers that lie further than max_um from the centre of their registers are put
# at that centre
proc centre_tree_buffers {clock_names max_um} {
  set moved 0
  foreach clock_name $clock_names {
    foreach inst [tree_buffers $clock_name] {
      set xs {}
      set ys {}
      set leaf 1
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[tree_input [$iterm getInst]] eq $iterm} {
          set leaf 0
        }
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      if {!$leaf || [llength $xs] == 0} continue
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      lassign [$inst getLocation] own_x own_y
      if {abs($x - $own_x) + abs($y - $own_y) > [dbu $max_um]} {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  return $moved
}

# Nets of the delay line ahead of the register tree, from the trunk up to the port
proc trunk_taps {trunk_net port_net} {
  set taps [list $trunk_net]
  set net $trunk_net
  while {$net ne $port_net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [tree_input $driver] eq "NULL"} break
    set net [[tree_input $driver] getNet]
    lappend taps $net
  }
  return $taps
}
