set level $::env(LEVEL)
set mode $::env(MODE)
set corner fast
set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

source [file dirname [info script]]/kit_liberty.tcl

# TREE STAGE DATABASE
# Scan links and clock arrivals are read where hold repair first met them, after the tree
# on placement parasitics, which is what the tree stage repaired against.
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# The tree stages estimate clock wires on M5, not with the platform's 51 ohm/um. With the
# platform's figure this check read the top's hold before repair 130 ps worse than the
# tree stage saw it (whole-17, -191.4 ps against -58.1 ps).
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $report_dir/scan_hold_${level}_$mode.txt w]
proc say {line} {
  puts "scan hold: $line"
  puts $::report $line
}

# NETLIST WALKS
# Buffers and inverters are looked through, hold buffers included.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The element that drives an input pin, past any buffers: an instance pin or a port.
proc source_of {iterm} {
  set hops 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none $hops]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [list port [$bterm getName]] $hops]
        }
      }
      return [list none $hops]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list [list pin $driver] $hops]
    }
    incr hops
    set iterm [$inst findITerm A]
  }
}

# The endpoints that an output pin reaches past any buffers.
proc loads_of {iterm} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[loads_of [$inst findITerm Y]]
    } else {
      lappend found [list pin $load]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# The clock gate above a register, or the root when no gate is passed on the way.
proc gate_of {inst} {
  set iterm [$inst findITerm CLK]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return root
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set upstream [$driver getInst]
    if {[string match ICG* [[$upstream getMaster] getName]]} {
      return [$upstream getName]
    }
    if {![is_buffer $upstream]} {
      return [$upstream getName]
    }
    set iterm [$upstream findITerm A]
  }
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

proc clock_arrival {inst} {
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "scan hold: [$inst getName] has no clock arrival"
  }
  return $arrival
}

proc hold_slack {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_min]
  if {![string is double -strict $slack]} {
    error "scan hold: no hold slack at $pin_name"
  }
  return $slack
}

# Hold WNS, TNS and failing endpoints at FF in this mode
proc hold_summary {label} {
  set worst [sta::worst_slack_cmd min]
  set total [sta::total_negative_slack_cmd min]
  set failing [sta::endpoint_violation_count min]
  say [format "%s: hold WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $label \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}

# SCAN LINKS
# Every scan flop's SI is traced back to the flop or latch that launches into it. A link
# crosses a gate when the two clock pins hang below different clock gates (the ungated
# registers count as one group), and a leaf when different buffers drive them.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
proc scan_links {flops} {
  set links {}
  foreach capture $flops {
    lassign [source_of [$capture findITerm SI]] source buffers
    lassign $source kind object
    if {$kind ne "pin"} {
      lappend links [list $capture $kind $buffers]
      continue
    }
    set launch [$object getInst]
    lappend links [list $capture $launch $buffers]
  }
  return $links
}
proc link_census {links label} {
  set count 0
  set kinds {}
  set short {}
  set slack_sums {}
  set length 0.0
  set gate_crossings 0
  set leaf_crossings 0
  set later 0
  set skews {}
  set failing 0
  set margin 0
  set lockups 0
  foreach link $links {
    lassign $link capture launch buffers
    if {$launch in {port none}} continue
    incr count
    set span [expr {abs([lindex [$capture getLocation] 0] - [lindex [$launch getLocation] 0])
                    + abs([lindex [$capture getLocation] 1] - [lindex [$launch getLocation] 1])}]
    set length [expr {$length + $span / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {![string match SDFH* [[$launch getMaster] getName]]} {
      incr lockups
      continue
    }
    set crosses_gate [expr {[gate_of $capture] ne [gate_of $launch]}]
    set crosses_leaf [expr {[leaf_of $capture] ne [leaf_of $launch]}]
    incr gate_crossings $crosses_gate
    incr leaf_crossings $crosses_leaf
    set kind [expr {$crosses_gate ? "across gates" : ($crosses_leaf ? "across leaves of one gate" : "within a leaf")}]
    set skew [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
    lappend skews $skew
    if {$skew > 0.0} {
      incr later
    }
    set slack [hold_slack [$capture getName]/SI]
    if {$slack < 0.0} {
      incr failing
    }
    if {$slack < 15.0} {
      incr margin
      dict incr short $kind
    }
    dict incr kinds $kind
    dict set slack_sums $kind [expr {([dict exists $slack_sums $kind] ? [dict get $slack_sums $kind] : 0.0) + $slack}]
  }
  set skews [lsort -real $skews]
  set positive 0.0
  foreach skew $skews {
    if {$skew > 0.0} {
      set positive [expr {$positive + $skew}]
    }
  }
  set mean_later [expr {$later ? $positive / $later : 0.0}]
  say [format "%s: %d links between registers, %d across clock gates, %d across leaf buffers, %d lockup latches" \
    $label $count $gate_crossings $leaf_crossings $lockups]
  say [format "%s: links span %.0f um between register origins" $label $length]
  say [format "%s: capture clock later than launch on %d links (mean %.1f ps, largest %.1f ps)" \
    $label $later $mean_later [lindex $skews end]]
  say [format "%s: %d links below 0 ps of hold at SI, %d below the flow's 15 ps margin" \
    $label $failing $margin]
  foreach kind {"within a leaf" "across leaves of one gate" "across gates"} {
    if {![dict exists $kinds $kind]} continue
    set below [expr {[dict exists $short $kind] ? [dict get $short $kind] : 0}]
    say [format "%s: %d links %s, mean hold %.1f ps, %d below 15 ps" $label [dict get $kinds $kind] \
      $kind [expr {[dict get $slack_sums $kind] / [dict get $kinds $kind]}] $below]
  }
}

# HOLD BUFFERS BY CLASS AND STAGE
# Each hold buffer of the final database is classed by what it protects: the endpoints
# that it reaches past other buffers and the source that feeds it. The stage is the
# first of the listed databases that holds its name.
proc class_of {buffer} {
  lassign [source_of [$buffer findITerm A]] source
  if {[lindex $source 0] eq "port"} {
    return port
  }
  set classes {}
  foreach load [loads_of [$buffer findITerm Y]] {
    lassign $load kind object
    if {$kind eq "port"} {
      dict set classes port 1
      continue
    }
    set master [[$object getInst] getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} {
      dict set classes [expr {[string match fake* [$master getName]] ? "sram" : "partition"}] 1
    } elseif {[$master isSequential] && $pin eq "SI"} {
      dict set classes scan 1
    } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
      dict set classes register 1
    } else {
      dict set classes other 1
    }
  }
  if {[dict size $classes] == 1} {
    return [dict keys $classes]
  }
  if {[dict exists $classes port]} {
    return port
  }
  return other
}

if {$mode eq "shift"} {
  set stage_names {}
  foreach path $::env(STAGES) {
    if {![file exists $path]} {
      error "scan hold: no database $path"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set names {}
    foreach inst [[[$database getChip] getBlock] getInsts] {
      if {[string match hold* [$inst getName]]} {
        dict set names [$inst getName] 1
      }
    }
    lappend stage_names [list [file rootname [file tail $path]] $names]
    odb::dbDatabase_destroy $database
  }
  set final [odb::dbDatabase_create]
  odb::read_db $final $::env(FINAL)
  set final_block [[$final getChip] getBlock]
  set census {}
  set total 0
  foreach inst [$final_block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    set stage none
    foreach entry $stage_names {
      if {[dict exists [lindex $entry 1] $name]} {
        set stage [lindex $entry 0]
        break
      }
    }
    dict incr census "[class_of $inst] $stage"
    incr total
  }
  set final_flops 0
  set final_cells 0
  foreach inst [$final_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]
        || [string match TAP* [$master getName]]} continue
    incr final_cells
    if {[$master isSequential]} {
      incr final_flops
    }
  }
  say "final database: $total hold buffers, $final_flops registers, $final_cells cells without fill and taps"
  set stages [lmap entry $stage_names {lindex $entry 0}]
  say [format "%-10s %s" class [join [lmap stage [concat $stages none] {format %14s $stage}] ""]]
  foreach class {scan register sram partition port other} {
    set row [format "%-10s" $class]
    foreach stage [concat $stages none] {
      set count [expr {[dict exists $census "$class $stage"] ? [dict get $census "$class $stage"] : 0}]
      append row [format %14d $count]
    }
    say $row
  }
  odb::dbDatabase_destroy $final

  set gates [lsort -unique [lmap flop $flops {gate_of $flop}]]
  set leaves [lsort -unique [lmap flop $flops {leaf_of $flop}]]
  say "tree stage: [llength $flops] scan flops below [llength $gates] clock gates and [llength $leaves] leaf buffers"
}

# BEFORE AND AFTER THE TREE STAGE'S REPAIR
hold_summary "after tree repair"
if {$mode eq "shift"} {
  link_census [scan_links $flops] "after tree repair"
}
set repair_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend repair_buffers [$inst getName]
  }
}
if {[llength $repair_buffers]} {
  remove_buffers {*}$repair_buffers
}
estimate_parasitics -placement
say "[llength $repair_buffers] tree stage hold buffers taken out"
hold_summary "before tree repair"
if {$mode eq "shift"} {
  link_census [scan_links $flops] "before tree repair"
}
close $report
