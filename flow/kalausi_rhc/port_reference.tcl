# Port budgets counted from flat timing's reference register

# The ports that the constraints count from the core reference register, with their
# maximum delays as the constraints give them. The minimum delays are 0.
proc reference_ports {mode direction} {
  if {$mode eq "shift"} {
    return [list [expr {$direction eq "input" ? $::inputs : $::digital_outputs}] 5000]
  }
  if {$direction eq "input"} {
    return [list [get_ports {dose_valid dose_data[*] dose_step[*] scan_in[*]}] 470]
  }
  return [list [get_ports {dose_ready scan_out[*]}] 470]
}

# Arrival of the flat reference less that of this session's own reference at one corner,
# in ps: early arrivals for side min, late ones for side max. The flat reference comes
# from the routing stage's flat reference query.
proc port_reference_offset {mode corner side file_name} {
  set file [open $file_name]
  set lines [split [string trim [read $file]] \n]
  close $file
  set flat ""
  foreach line $lines {
    if {[regexp "^reference $mode $corner early (\\S+) late (\\S+) " $line -> early late]} {
      set flat [expr {$side eq "min" ? $early : $late}]
    }
  }
  if {$flat eq ""} {
    error "port reference: no $mode $corner line in $file_name"
  }
  sta::worst_slack_cmd min
  sta::worst_slack_cmd max
  set vertex [lindex [[lindex $::core 3] vertices] 0]
  set own [dict get [::clock_arrival::edges $vertex rise $side] [list clk $corner rise]]
  return [expr {$flat - $own * 1e12}]
}

# Each port budget counted from whichever reference makes it the harder to meet: hold of
# inputs from the earlier reference at FF, setup of inputs from the later one at SS,
# setup of outputs from the earlier one at SS and hold of outputs from the later one at
# FF. Returns the four offsets.
proc set_reference_budgets {mode file_name} {
  set offsets {}
  foreach {corner side} {fast min slow max fast max slow min} {
    dict set offsets $corner,$side [port_reference_offset $mode $corner $side $file_name]
  }
  lassign [reference_ports $mode input] inputs budget
  set_input_delay {*}$::core -min [expr {min(0.0, [dict get $offsets fast,min])}] $inputs
  set_input_delay {*}$::core -max [expr {$budget + max(0.0, [dict get $offsets slow,max])}] $inputs
  lassign [reference_ports $mode output] outputs budget
  set_output_delay {*}$::core -max [expr {$budget - min(0.0, [dict get $offsets slow,min])}] $outputs
  set_output_delay {*}$::core -min [expr {-max(0.0, [dict get $offsets fast,max])}] $outputs
  return $offsets
}

# Worst hold at FF of a path from the port inputs, and its endpoint
proc port_input_hold {mode} {
  set path [lindex [find_timing_paths -from [lindex [reference_ports $mode input] 0] -path_delay min \
    -scenes fast -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "port reference: no hold path from the port inputs in $mode"
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
