# Port bits whose names match the patterns, in pattern order and ascending bit order
proc ports_matching {patterns} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  set found {}
  foreach pattern $patterns {
    lappend found {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  return $found
}

# Place groups of ports along one die edge between two coordinates, on the tracks of
# the layer, spread evenly with one empty slot between groups.
proc place_edge_pins {edge layer_name groups from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[$block getTech] findLayer $layer_name]
  set pitch [expr {[$layer getPitch] / double($dbu)}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length 0.192

  set slots [expr {[llength [concat {*}$groups]] + [llength $groups] - 1}]
  set step [expr {$pitch * floor(($to - $from) / $slots / $pitch)}]
  if {$step < 2 * $pitch} {
    error "pins: $slots slots do not fit on the $edge edge from $from to $to"
  }
  # M4 rows and M5 columns of tracks both start 12 nm from the origin
  set track_offset 0.012
  set start [expr {$from + ($to - $from - $step * ($slots - 1)) / 2.0}]
  set position [expr {$track_offset + $pitch * round(($start - $track_offset) / $pitch)}]
  foreach group $groups {
    foreach name $group {
      switch $edge {
        east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
        west { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
        north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
        south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      }
      set size [expr {$edge in {east west} ? [list $length $width] : [list $width $length]}]
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
        -force_to_die_boundary
      set position [expr {$position + $step}]
    }
    set position [expr {$position + $step}]
  }
}

# Every port must have been placed by one of the groups
proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "pins: [llength $unplaced] ports match no group: [lrange $unplaced 0 9]"
  }
}
