# INPUT SLEW LIMITS OF A PARTITION VIEW
# The timing model gives input pins no max_transition, so without this the top's repairs
# and its electrical check see no limit at a partition's pins. Each input that loads the
# partition gets the kit's 320 ps less the rise of slew along the partition's own wire to
# its first cells, read at this corner, less 5 ps, rounded down to 5 ps. The first cells
# then stay within 320 ps while the pin is within its limit. The rise was the same from
# 200 to 320 ps at the pin at every corner, so it is read once, at 320 ps. A pin that the
# partition leaves unconnected loads nothing and gets no limit.
proc input_slew_limits {lib_file} {
  set kit_limit 320.0
  set margin 5.0
  set block [ord::get_db_block]
  set_input_transition $kit_limit [all_inputs]

  set limits {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      error "input limits: no timing net [$net getName] for pin [$bterm getName]"
    }
    set first 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction==input"] {
      set first [expr {max($first, [get_property $pin slew_max])}]
    }
    if {$first == 0.0} {
      error "input limits: no slew at the loads of pin [$bterm getName]"
    }
    set rise [expr {$first - $kit_limit}]
    dict set limits [$bterm getName] [expr {int(floor(($kit_limit - $rise - $margin) / 5.0)) * 5}]
  }

  # max_transition goes after the pin's capacitance
  set file [open $lib_file]
  set text [read $file]
  close $file
  dict for {name limit} $limits {
    set start [string first "pin(\"$name\") \{" $text]
    if {$start < 0} {
      error "input limits: no pin $name in $lib_file"
    }
    set capacitance [string first "capacitance :" $text $start]
    set end [string first "\n" $text $capacitance]
    set text [string replace $text $end $end "\n      max_transition : $limit;\n"]
  }
  set file [open $lib_file w]
  puts -nonewline $file $text
  close $file

  set counts {}
  dict for {name limit} $limits {
    dict incr counts $limit
  }
  puts "input limits: [dict size $limits] pins, [lsort -integer -stride 2 -index 0 $counts] (ps, pins)"
  return $limits
}
