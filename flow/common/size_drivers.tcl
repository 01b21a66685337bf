# SLEW BY SIZING
# On a routed database a repair buffer needs a row near its net, which the top lacks over
# its partitions (DPL-0036), and new cells cost the router its patches. The driver of a net
# over the slew or capacitance limit therefore gets a stronger cell of the same function
# and threshold voltage instead, one drive step a round.
proc stronger_master {master dont_use} {
  if {![regexp {^(.+)x(\d+(?:p\d+)?)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> function drive - flavor]} {
    return ""
  }
  set current [string map {p .} $drive]
  set best ""
  set best_drive 0
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x(\\d+(?:p\\d+)?)f?_${flavor}\$" $name -> candidate_drive]} {
        continue
      }
      set strength [string map {p .} $candidate_drive]
      set usable 1
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable && $strength > $current && ($best eq "" || $strength < $best_drive)} {
        set best $candidate
        set best_drive $strength
      }
    }
  }
  return $best
}

proc swap_stronger {drivers dont_use} {
  set swapped 0
  dict for {name driver} $drivers {
    if {[$driver isDoNotTouch]} continue
    set master [stronger_master [$driver getMaster] $dont_use]
    if {$master ne ""} {
      $driver swapMaster $master
      incr swapped
    }
  }
  return $swapped
}

proc size_drivers {dont_use corners rounds} {
  set block [ord::get_db_block]
  set resized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    foreach corner $corners {
      sta::redirect_string_begin
      report_check_types -max_slew -max_capacitance -violators -corner $corner
      set report [sta::redirect_string_end]
      foreach line [split $report "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
          continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
          error "sizing: no instance $inst_name from the slew report"
        }
        set net [[$inst findITerm $pin_name] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            dict set drivers [[$iterm getInst] getName] [$iterm getInst]
          }
        }
      }
    }
    set swapped [swap_stronger $drivers $dont_use]
    puts "sizing round $round: [dict size $drivers] drivers over a limit, $swapped resized"
    incr resized $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $resized
}

# Sign-off holds clock pins to 60 ps at the typical corner, a limit that no SDC states.
# A clock net whose sinks exceed the given slew at the slow corner (about 1.26 times the
# typical figure on these trees) gets a stronger buffer, one step a round.
proc size_clock_drivers {limit dont_use rounds} {
  set resized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    foreach pin [all_registers -clock_pins] {
      sta::redirect_string_begin
      report_slews $pin
      set slews [sta::redirect_string_end]
      set worst 0.0
      foreach {- max} [regexp -all -inline {:(\d+\.\d+)} $slews] {
        set worst [expr {max($worst, $max)}]
      }
      if {$worst <= $limit} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    set swapped [swap_stronger $drivers $dont_use]
    puts "clock sizing round $round: [dict size $drivers] clock drivers over $limit ps, $swapped resized"
    incr resized $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $resized
}

# An ECO's new and resized cells are legalized with every other cell locked, and each
# cell keeps its status afterwards. before maps a name to its master, location and status.
proc legalize_changed {before args} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement {*}$args
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
    }
  }
}

# On a routed database the router can find no access point at a pin of a net that the
# ECO did not touch, and stops with DRT-1231. flow/common/eco.sh then runs the step again
# with those pins in ECO_CLEAR_PINS, and their nets lose their wires as well.
proc clear_router_pins {label} {
  if {![info exists ::env(ECO_CLEAR_PINS)]} {
    return
  }
  set block [ord::get_db_block]
  foreach pin_name [split [string trim $::env(ECO_CLEAR_PINS)]] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$label: $pin_name, named by the router, is not a connected pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "$label: wires of [[$iterm getNet] getName] destroyed for $pin_name"
  }
}
