set level $::env(LEVEL)
read_db $::env(DATABASE)

# The query's own test damages the design here with a script from tests/cases.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# SPARES BY CLUSTER
set clusters {}
set masters {}
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} continue
  dict lappend clusters $cluster $inst
  dict incr masters [[$inst getMaster] getName]
  lappend spares $inst
}
if {[llength $spares] == 0} {
  puts "FAIL  $level: no spare cells (spare_*)"
  exit 1
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# CONNECTIONS
# A spare gate's inputs are on a tie net of its own cluster, and none of its outputs
# is connected. A spare flop's clock pin is on a clock net. A tie cell drives spare
# inputs of its own cluster and nothing else.
set tie_loads 0
set clocked 0
foreach inst $spares {
  set name [$inst getName]
  regexp {^spare_(c\d+)_} $name -> cluster
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![$inst isDoNotTouch]} {
    lappend faults "$name is not dont_touch"
  }
  if {[string match *_SL [[$inst getMaster] getName]]} {
    lappend faults "$name is SLVT"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[is_tie $inst]} {
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          if {![string match spare_${cluster}_* [[$load getInst] getName]]} {
            lappend faults "$name drives [[$load getInst] getName]/[[$load getMTerm] getName] outside its cluster"
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend faults "$name drives a port"
        }
      } elseif {$net ne "NULL"} {
        lappend faults "$name/$pin drives net [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      lappend faults "$name/$pin is floating"
      continue
    }
    if {$pin eq "CLK"} {
      if {[$net getSigType] ne "CLOCK"} {
        lappend faults "$name/CLK is on [$net getName], not a clock net"
      }
      incr clocked
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tie [$driver getInst]]
        || ![string match spare_${cluster}_* [[$driver getInst] getName]]} {
      lappend faults "$name/$pin is on [$net getName], not a tie net of cluster $cluster"
      continue
    }
    incr tie_loads
  }
}

# BY MASTER AND THRESHOLD
puts "spares of $level: [llength $spares] cells in [dict size $clusters] clusters"
foreach master [lsort [dict keys $masters]] {
  regexp {_ASAP7_75t_(\w+)$} $master -> flavor
  set threshold [dict get {R RVT L LVT SL SLVT} $flavor]
  puts [format "  %-24s %s %5d" $master $threshold [dict get $masters $master]]
}
puts "  $tie_loads inputs on their cluster's tie nets, $clocked flop clock pins on clock nets"

# LARGEST DISTANCE
# From every other standard cell's centre to the nearest cluster centre, along the
# wires' axes
set centres {}
dict for {cluster members} $clusters {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set distances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
      || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  lappend distances [list $nearest [$inst getName]]
}
set distances [lsort -real -index 0 $distances]
lassign [lindex $distances end] farthest farthest_name
set percentile [lindex $distances [expr {int(0.99 * ([llength $distances] - 1))}] 0]
puts [format "  %d cells: every one within %.1f um of a cluster (%s), 99%% within %.1f um" \
  [llength $distances] [expr {double($farthest) / $dbu}] $farthest_name [expr {double($percentile) / $dbu}]]

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL  $fault"
  }
  exit 1
}
# POWER
# Only for spares that passed, since a spare output on its own tie net loops through its
# input, and the activity propagation then never ended (whole-19's bad case). Leakage
# and clock pin power of the spares at TT, from the kit's Liberty and the level's
# functional constraints. Their inputs hold their tie values, and the flops' clock pins
# run with the core clock.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_TT_nldm_*.lib*] {
      if {[string match *250407* $file]} continue
      read_liberty $file
    }
  }
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set high [string match *_high [$net getName]]
    set_power_activity -pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -activity 0 -duty $high
  }
}
set leakage 0.0
set clock_power 0.0
foreach inst $spares {
  lassign [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] internal switching leak
  set leakage [expr {$leakage + $leak}]
  set clock_power [expr {$clock_power + $internal + $switching}]
}
puts [format "  power at TT: leakage %.2f uW, flop clock pins %.1f uW" [expr {$leakage * 1e6}] [expr {$clock_power * 1e6}]]

puts "PASS  $level: every spare placed, fixed and dont_touch, its inputs tied in its cluster, no output connected"
