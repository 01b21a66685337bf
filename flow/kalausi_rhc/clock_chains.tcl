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
# chains share it. Legalization later moves any stage that lands on a block to the
# nearest row.
proc build_clock_chain {name source_net source_xy sink_iterms {step_um 80} {at_source 0} {down_first 0}} {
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
  set across [expr {abs($sink_x - $source_x)}]
  set down [expr {abs($sink_y - $source_y)}]
  set length [expr {$across + $down}]
  set stages [expr {max(1, int(ceil(double($length) / [dbu $step_um])))}]

  set net $source_net
  for {set stage 1} {$stage <= $stages + $at_source} {incr stage} {
    set along [expr {$length * ($stage - $at_source) / $stages}]
    set step_x [expr {$sink_x > $source_x ? 1 : -1}]
    set step_y [expr {$sink_y > $source_y ? 1 : -1}]
    if {$down_first} {
      set x [expr {$source_x + $step_x * max(0, $along - $down)}]
      set y [expr {$source_y + $step_y * min($along, $down)}]
    } else {
      set x [expr {$source_x + $step_x * min($along, $across)}]
      set y [expr {$source_y + $step_y * max(0, $along - $across)}]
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

# Mean of early and late clock arrival at a pin, slow corner, in ps
proc clock_arrival_ps {pin_name clock_name} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $arrivals $clock_name slow] * 1e12}]
}

proc register_latency_ps {clock_name} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock_name] name pins means
  return [expr {[dict get $means slow] * 1e12}]
}

# Pad a chain until its sink pin is clocked no earlier than the target
proc pad_to_target {chain_var sink_pin clock_name target_ps} {
  upvar $chain_var chain
  set arrival [clock_arrival_ps $sink_pin $clock_name]
  while {$arrival < $target_ps - 8 && [lindex $chain 2] < 24} {
    pad_clock_chain chain
    set arrival [clock_arrival_ps $sink_pin $clock_name]
  }
  puts [format "clock: %-28s %2d delay buffers, %s at %.1f ps, target %.1f ps" \
    [lindex $chain 0] [lindex $chain 2] $sink_pin $arrival $target_ps]
  return $arrival
}

# Insertion delay that a partition's timing view gives its clock pin, in ps
proc view_insertion_ps {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "clock: $lib_file is not in ps"
  }
  set start [string first {pin("clk")} $text]
  set start [string first max_clock_tree_path $text $start]
  if {$start < 0 || ![regexp -start $start {values\("([-0-9.]+)"\)} $text -> value]} {
    error "clock: no clock tree path on the clk pin of $lib_file"
  }
  return $value
}
