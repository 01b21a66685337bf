set level $::env(LEVEL)  ;# rhc_lane, rhc_coarse or kalausi_rhc
read_db $::env(PLACED)  ;# a floorplan or a placed database

# The check's own test damages the design here with a script from tests/cases.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc judge {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}
proc some {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

# TARGETS
set targets [dict create \
  rhc_lane    {utilization 56 halo 2.0 top_signal M6 supply M6 chains 2 banks {fakeregfile_128x64 8}} \
  rhc_coarse  {utilization 56 halo 2.0 top_signal M6 supply M6 chains 2 banks {fakeram_256x64 4}} \
  kalausi_rhc {utilization {} halo 2.0 top_signal M7 supply M9 chains 2 banks {fakeregfile_128x64 4}}]
set target [dict get $targets $level]
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

# FLOW SETTINGS
# The flow's make variables, passed in the environment.
set planned [dict get $target utilization]
if {$planned ne ""} {
  set setting [expr {[info exists ::env(CORE_UTILIZATION)] ? $::env(CORE_UTILIZATION) : "unset"}]
  judge settings/utilization [expr {$setting eq $planned}] "CORE_UTILIZATION is $setting, planned $planned"
}

if {[info exists ::env(MAX_ROUTING_LAYER)]} {
  judge settings/routing [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target top_signal]}] \
    "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), planned [dict get $target top_signal]"
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    if {![string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The flow sizes the core at the planned figure from the scanned netlist and the macros,
# before taps, so a floorplan must show it to half a point. Placement and its repair add
# buffers and upsize cells, so a placed design may be up to 10 points over.
set placed_cells 0
foreach inst $cells {
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED}} {
    incr placed_cells
  }
}
set placed [expr {$placed_cells > 0.9 * [llength $cells]}]
if {$planned ne ""} {
  set allowed [expr {$placed ? 10.0 : 0.5}]
  judge utilization [expr {abs($utilization - $planned) <= 0.5 || ($placed && $utilization > $planned && $utilization <= $planned + $allowed)}] \
    [format "%.1f%% of the core (cells and macros, no taps), planned %s%% (%s)" $utilization $planned \
      [expr {$placed ? "placed, up to 10 points over" : "floorplan, within half a point"}]]
}

# MACROS
lassign [dict get $target banks] bank_master bank_count
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks $inst
  }
}
judge macros/count [expr {[llength $banks] == $bank_count}] "[llength $banks] of $bank_count $bank_master"

# Banks stay unrotated so that their M4 pins keep a vertical edge.
set turned {}
foreach inst $banks {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
judge macros/orientation [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] ? [some $turned] : "every bank R0 or MY"}]

set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  set limit [expr {[[$inst getMaster] getName] eq "tx_phy" ? [$block getDieArea] : $core}]
  if {[$box xMin] < [$limit xMin] || [$box yMin] < [$limit yMin] || [$box xMax] > [$limit xMax]
      || [$box yMax] > [$limit yMax] || [$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend outside [$inst getName]
  }
}
judge macros/placed [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "outside the core or not fixed: [some $outside]" : "every macro fixed inside the core"}]

# SPARES
# A placed level holds at least one fixed spare cell for every hundred cells of its logic.
if {$placed} {
  set spares {}
  set loose {}
  foreach inst $cells {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose [$inst getName]
      }
    }
  }
  set logic [expr {[llength $cells] - [llength $spares]}]
  judge spares [expr {[llength $spares] >= 0.01 * $logic && [llength $loose] == 0}] \
    [format "%d spare cells for %d cells of logic (%.2f%%)%s" [llength $spares] $logic \
      [expr {100.0 * [llength $spares] / max($logic, 1)}] \
      [expr {[llength $loose] ? ", not fixed: [some $loose]" : ", every one fixed"}]]
}

# KEEP-OUTS
# No standard cell may start inside a macro's halo: 2 um around the SRAMs and the
# partitions, 8 um around the PHY.
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] getName] eq "tx_phy" ? 8.0 : [dict get $target halo]}]
  set reach [expr {round($halo * $dbu) - 1}]
  set x1 [expr {[$box xMin] - $reach}]
  set y1 [expr {[$box yMin] - $reach}]
  set x2 [expr {[$box xMax] + $reach}]
  set y2 [expr {[$box yMax] + $reach}]
  foreach cell $cells {
    if {[$cell getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
    set other [$cell getBBox]
    if {[$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > $y1 && [$other yMin] < $y2} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
judge keepouts [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells in a halo: [some $intruders]" : "no placed cell in any halo ($placed_cells placed)"}]

# PINS
set die [$block getDieArea]
proc side_of {box die} {
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set pin_sides [dict create \
  rhc_lane    {* east} \
  rhc_coarse  {} \
  kalausi_rhc {dose_* north reg_* west tx_serial_* south phy_refclk south}]
set misplaced {}
set high {}
set signal_top [lsearch $layer_order [dict get $target top_signal]]
set supply_top [lsearch $layer_order [dict get $target supply]]
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        dict set supply_layers $layer 1
        continue
      }
      if {[lsearch $layer_order $layer] > $signal_top} {
        lappend high "$name on $layer"
      }
      set side [side_of $box $die]
      set wanted ""
      foreach {pattern edge} [dict get $pin_sides $level] {
        if {[string match $pattern $name]} {
          set wanted $edge
          break
        }
      }
      if {$side eq "inside" || ($wanted ne "" && $side ne $wanted)} {
        lappend misplaced "$name on the $side edge"
      }
    }
  }
}
judge pins/sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [some $misplaced] : "every signal pin on the die edge that the floorplan gives it"}]
judge pins/layers [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? [some $high] : "every signal pin at or below [dict get $target top_signal]"}]

# SUPPLY LAYERS
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > $supply_top} {
        dict set above [$layer getName] 1
      }
    }
  }
}
judge layers/supply [expr {[dict size $above] == 0}] \
  [expr {[dict size $above] ? "supply wires on [dict keys $above]" : "supply wires at or below [dict get $target supply]"}]
if {$level ne "kalausi_rhc"} {
  judge layers/supply_pins [expr {[dict keys $supply_layers] eq [list [dict get $target supply]]}] \
    "supply pins on [expr {[dict size $supply_layers] ? [dict keys $supply_layers] : "no layer"}], planned [dict get $target supply]"
}

# TOP LEVEL ARRANGEMENT
if {$level eq "kalausi_rhc"} {
  set phy [$block findInst u_phy]
  set box [$phy getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
  judge phy/place [expr {[$box yMin] == [$die yMin] && $offset <= 1.0 && [$phy getOrient] eq "R0"}] \
    [format "u_phy %s, %.3f um off the centre, bottom at %.3f um" [$phy getOrient] $offset [um [$box yMin]]]
  set wrong {}
  foreach {name orientation} {u_lane0 R0 u_lane1 R0 u_lane2 MY u_lane3 MY u_coarse R0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getOrient] ne $orientation} {
      lappend wrong $name
    }
  }
  judge partitions/orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [some $wrong] : "west lanes R0, east lanes MY, coarse R0"}]
  set lane0 [[$block findInst u_lane0] getBBox]
  set lane1 [[$block findInst u_lane1] getBBox]
  set channel [um [expr {[$lane0 yMin] - [$lane1 yMax]}]]
  judge partitions/channel [expr {$channel > 0 && $channel <= 10.0}] [format "%.2f um between lanes 0 and 1" $channel]
}

# SCAN CHAINS
# CHAINS is the scan flow's list of chains, once they are stitched.
if {![info exists ::env(CHAINS)] || $::env(CHAINS) eq ""} {
  puts "check_floorplan $level: [expr {$failures ? "$failures failed" : "all passed"}], scan chains not checked"
  exit [expr {$failures ? 1 : 0}]
}
set chain_file [open $::env(CHAINS)]
set chains {}
set members {}
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+)} $line -> index scan_in scan_out length]} {
    dict set chains $index [list $scan_in $scan_out $length]
    set members {}
  } elseif {[string trim $line] ne ""} {
    lappend members [string trim $line]
    dict set chains $index [lreplace [dict get $chains $index] 3 3 [lindex $members end]]
  }
}
close $chain_file
set chain_count [dict get $target chains]
judge scan/chains [expr {[dict size $chains] == $chain_count}] "[dict size $chains] chains, planned $chain_count"
set faults {}
set lengths {}
dict for {index chain} $chains {
  lassign $chain scan_in scan_out length last
  lappend lengths $length
  foreach port [list $scan_in $scan_out] {
    if {[$block findBTerm $port] eq "NULL"} {
      lappend faults "chain $index: no port $port"
    }
  }
  if {[string match *stage1* $last]} {
    lappend faults "chain $index ends on $last"
  }
}
set plain {}
foreach inst $cells {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > [tcl::mathfunc::max {*}$lengths] / 20} {
    lappend faults "chain lengths $lengths differ by more than 5%"
  }
}
judge scan/structure [expr {[llength $faults] == 0 && [llength $plain] == 0}] \
  [expr {[llength $faults] || [llength $plain] ? [some [concat $faults [lmap name $plain {set name "$name is no scan flop"}]]] \
    : "chains of $lengths flops, every flop a scan flop"}]

if {$failures} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
