set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

source [file dirname [info script]]/kit_liberty.tcl

# FINAL LAYOUT
read_db $::env(DATABASE)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# SINKS
# A sink is the clock pin of a register or the clock input of a macro or partition that
# the clock reaches. A bank's pins for its other clock are left out.
proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      lappend macro_inputs $pin
    }
  }
}

# ARRIVALS
# Late arrivals of each sink's active edge, so the skew is their spread at this corner.
set scene [sta::cmd_scene]
set file [open $report_dir/clock_skew_${level}_${mode}_$corner.txt w]
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set sinks [dict create]
  foreach {edge pins} [list rise [all_registers -rise_clock $clock -clock_pins -edge_triggered] \
                            fall [all_registers -fall_clock $clock -clock_pins -edge_triggered]] {
    foreach pin $pins {
      dict set sinks [get_full_name $pin] [list $pin $edge]
    }
  }
  foreach pin $macro_inputs {
    if {$name in [clock_names $pin] && ![dict exists $sinks [get_full_name $pin]]} {
      dict set sinks [get_full_name $pin] [list $pin rise]
    }
  }

  set arrivals {}
  set unannotated 0
  set unclocked 0
  dict for {pin_name entry} $sinks {
    lassign $entry pin edge
    if {$name ni [clock_names $pin]} {
      continue
    }
    if {![sta::parasitics_annotated $pin $scene]} {
      incr unannotated
    }
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr unclocked
      continue
    }
    if {$edge eq "fall"} {
      set arrival [expr {$arrival - $fall_edge}]
    }
    lappend arrivals [list $arrival $pin_name]
  }

  # A figure that rests on missing wires or on no sink at all is no figure.
  if {[llength $arrivals] == 0} {
    puts "clock skew: FAIL, $name reaches no register or macro clock pin in $level $mode at $corner"
    set failed 1
    continue
  }
  if {$unclocked > 0} {
    puts "clock skew: FAIL, $unclocked $name sinks in $level have no arrival"
    set failed 1
    continue
  }
  if {$unannotated > 0} {
    puts "clock skew: FAIL, $unannotated of [llength $arrivals] $name sinks in $level have no parasitics"
    set failed 1
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
  }
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set line [format "clock skew: %-11s %-5s %-4s %-7s %5d sinks, insertion delay %6.1f min %6.1f mean %6.1f max, skew %6.1f ps" \
    $level $mode $corner $name [llength $arrivals] $earliest [expr {$total / [llength $arrivals]}] $latest \
    [expr {$latest - $earliest}]]
  puts $line
  puts $file $line
  puts $file "  earliest $earliest_pin"
  puts $file "  latest   $latest_pin"
}
close $file
exit $failed
