read_db $::env(SPARE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER MIX
# One cluster holds the gates of one whole fix of the kinds derived in the floorplan
# notes: a 4-bit compare (four XOR or XNOR and a NAND-NOR tree), an added or inverted
# decode term, a gated enable, or a changed constant, each with an inverter and a buffer
# to spare. RVT, the threshold of most of every level's logic.
set mix {
  INVx2 2
  BUFx2 1
  NAND2x1 3
  NOR2x1 2
  AOI22x1 1
  OAI22x1 1
  XOR2x1 2
  XNOR2x1 2
}
if {$::env(SPARE_CLOCK) ne ""} {
  lappend mix SDFHx1 1
}
set flavor _ASAP7_75t_R
set prefix spare

# Inputs of NAND-type gates and of the flop go low, those of NOR-type gates high, so
# that both tie nets carry loads and a fix that changes a constant finds either value
# in its own cluster.
set tied_high {NOR2x1 OAI22x1 XNOR2x1}

# CELLS TO SERVE
set cells {}
set control {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  lassign [$inst getLocation] x y
  set centre [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  lappend cells $centre
  foreach pattern $::env(SPARE_CONTROL) {
    if {[string match $pattern [$inst getName]]} {
      lappend control $centre
      break
    }
  }
}
puts "spares: [llength $cells] cells, [llength $control] of them in the control logic"

# KEEP-OUTS
# No cluster centre within a macro's halo, and at the top none within a channel's
# width of a partition or inside the PHY's halo, whatever the rows allow.
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set reach $::env(SPARE_MACRO_KEEPOUT)
  if {[dict exists $::env(SPARE_BLOCK_KEEPOUT) [$master getName]]} {
    set reach [dict get $::env(SPARE_BLOCK_KEEPOUT) [$master getName]]
  }
  set reach [expr {round($reach * $dbu)}]
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set core [$block getCoreArea]
set edge [expr {round(2.0 * $dbu)}]
proc usable {x y} {
  global keepouts core edge
  if {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge
      || $y < [$core yMin] + $edge || $y > [$core yMax] - $edge} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Cells by tile of the given pitch, from the core's lower left corner
proc tiles {points pitch} {
  global core
  set tiles {}
  foreach point $points {
    lassign $point x y
    set key [expr {int(($x - [$core xMin]) / $pitch)}],[expr {int(($y - [$core yMin]) / $pitch)}]
    dict lappend tiles $key $point
  }
  return $tiles
}

# A tile's cluster goes to the centroid of its cells, or if that is kept out, to the
# usable cell nearest the centroid.
proc tile_centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $points]}]
  set centre_y [expr {$sum_y / [llength $points]}]
  if {[usable $centre_x $centre_y]} {
    return [list $centre_x $centre_y]
  }
  set best {}
  set best_distance inf
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance && [usable $x $y]} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# CLUSTER SITES
# One cluster for every tile of the pitch that holds enough cells, then one more for
# every tile of the finer control pitch whose control cells have no cluster within
# half that pitch.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set sites {}
dict for {key points} [tiles $cells $pitch] {
  if {[llength $points] < $::env(SPARE_MIN_CELLS)} continue
  set centre [tile_centre $points]
  if {$centre ne ""} {
    lappend sites $centre
  }
}
set spread [llength $sites]
set control_pitch [expr {round($::env(SPARE_CONTROL_PITCH) * $dbu)}]
dict for {key points} [tiles $control $control_pitch] {
  if {[llength $points] < $::env(SPARE_CONTROL_MIN_CELLS)} continue
  set centre [tile_centre $points]
  if {$centre eq ""} continue
  lassign $centre x y
  set near 0
  foreach site $sites {
    lassign $site site_x site_y
    if {abs($x - $site_x) + abs($y - $site_y) < $control_pitch / 2} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend sites $centre
  }
}
set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]
puts "spares: [llength $sites] clusters, $spread on the $::env(SPARE_PITCH) um pitch and\
  [expr {[llength $sites] - $spread}] more for the control logic"

# CLUSTERS
# Each cluster is put down as two rows of cells at its site and legalized with the rest
# of the design below.
set low_master [[ord::get_db] findMaster TIELOx1$flavor]
set high_master [[ord::get_db] findMaster TIEHIx1$flavor]
set clock_net NULL
if {$::env(SPARE_CLOCK) ne ""} {
  set clock_net [$block findNet $::env(SPARE_CLOCK)]
  if {$clock_net eq "NULL"} {
    error "spares: no clock net $::env(SPARE_CLOCK)"
  }
}
set row_height [expr {round(0.270 * $dbu)}]
set spares {}
set intended {}
set number 0
foreach site $sites {
  lassign $site site_x site_y
  set cluster [format c%02d $number]
  incr number

  set low [odb::dbInst_create $block $low_master ${prefix}_${cluster}_tielo]
  set high [odb::dbInst_create $block $high_master ${prefix}_${cluster}_tiehi]
  set low_net [odb::dbNet_create $block ${prefix}_${cluster}_low]
  set high_net [odb::dbNet_create $block ${prefix}_${cluster}_high]
  [$low findITerm L] connect $low_net
  [$high findITerm H] connect $high_net
  set members [list $low $high]
  foreach {cell count} $mix {
    set master [[ord::get_db] findMaster $cell$flavor]
    if {$master eq "NULL"} {
      error "spares: no master $cell$flavor"
    }
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${cluster}_[string tolower $cell]_$index]
      set tie [expr {$cell in $tied_high ? $high_net : $low_net}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie
        }
      }
      lappend members $inst
    }
  }

  set row_width 0
  foreach inst $members {
    incr row_width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$row_width / 2}]
  set x [expr {$site_x - $row_width / 2}]
  set y [expr {$site_y - $row_height}]
  set start_x $x
  foreach inst $members {
    if {$x - $start_x >= $row_width} {
      set x $start_x
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set intended [$inst getName] [list $x $y]
    incr x [[$inst getMaster] getWidth]
  }
  foreach net [list $low_net $high_net] {
    $net setDoNotTouch 1
  }
  lappend spares {*}$members
}

# LEGALIZATION
# Every spare is fixed and dont_touch from here, except that the flops wait for the
# clock tree stage, whose builder must move their clock pins.
global_connect
detailed_placement
set moved 0
foreach inst $spares {
  lassign [$inst getLocation] x y
  lassign [dict get $intended [$inst getName]] want_x want_y
  set moved [expr {max($moved, abs($x - $want_x) + abs($y - $want_y))}]
  $inst setPlacementStatus FIRM
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
check_placement
puts [format "spares: %d cells in %d clusters, legalized within %.2f um of their sites" \
  [llength $spares] [llength $sites] [expr {double($moved) / $dbu}]]

# LARGEST DISTANCE
# From every legalized cell's centre to the nearest cluster's, along the wires' axes
set centres {}
foreach inst $spares {
  regexp "^${prefix}_(c\\d+)_" [$inst getName] -> cluster
  lassign [$inst getLocation] x y
  dict lappend centres $cluster [list $x $y]
}
set centres [lmap {cluster points} $centres {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}]
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match ${prefix}_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set nearest inf
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
puts [format "spares: every cell within %.1f um of a cluster, the farthest %s" \
  [expr {double($farthest) / $dbu}] $farthest_name]

write_db $::env(SPARE_OUTPUT)
