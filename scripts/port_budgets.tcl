lassign $argv lef_file output_file
set sdc_files [lrange $argv 2 end]

proc fail {message} {
  puts "port budgets: FAIL, $message"
  exit 1
}

if {[llength $sdc_files] == 0} {
  fail "usage: tclsh port_budgets.tcl LEF OUTPUT SDC..."
}

# PORTS FROM THE ABSTRACT
set directions [dict create]
if {[catch {open $lef_file} lef]} {
  fail "cannot read $lef_file"
}
set pin ""
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set direction ""
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> value]} {
    set direction [string tolower $value]
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
    if {$use in {POWER GROUND}} {
      set pin ""
    }
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
    if {$direction ni {input output}} {
      fail "$lef_file gives $pin the direction '$direction'"
    }
    dict set directions $pin $direction
    set pin ""
  }
}
close $lef
if {[dict size $directions] == 0} {
  fail "$lef_file has no signal pins"
}

# SDC COMMANDS
# Each SDC is read in a child interpreter that knows only the commands below, so that
# any other command stops the script instead of being skipped.
proc match_ports {patterns} {
  global directions
  set found {}
  foreach pattern $patterns {
    set hits {}
    foreach port [dict keys $directions] {
      regsub {\[[0-9]+\]$} $port {} bus
      if {$port eq $pattern || [string match $pattern $bus] \
          || (![regexp {[][]} $pattern] && [string match $pattern $port])} {
        lappend hits $port
      }
    }
    if {[llength $hits] == 0} {
      error "get_ports $pattern matches no port"
    }
    lappend found {*}$hits
  }
  return [lsort -unique $found]
}

proc sdc_get_ports {args} {
  return [match_ports [concat {*}[lsearch -all -inline -not $args -*]]]
}

proc sdc_all_ports {direction args} {
  global directions clock_ports
  set ports {}
  dict for {port port_direction} $directions {
    if {$port_direction ne $direction} continue
    if {"-no_clocks" in $args && $port in $clock_ports} continue
    lappend ports $port
  }
  return $ports
}

proc sdc_delete_from_list {list remove} {
  set kept {}
  foreach item $list {
    if {$item ni $remove} {
      lappend kept $item
    }
  }
  return $kept
}

proc sdc_create_clock {args} {
  global clock_ports clocks mode
  set name ""
  set period ""
  set ports {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -name { set name [lindex $args [incr i]] }
      -period { set period [lindex $args [incr i]] }
      -waveform { incr i }
      default {
        if {[string match -* $word]} {
          error "create_clock $word is not read by this script"
        }
        lappend ports {*}$word
      }
    }
  }
  if {$name eq ""} {
    set name [lindex $ports 0]
  }
  foreach port $ports {
    lappend clock_ports $port
    dict set clocks $mode $port $name
  }
  return $name
}

proc sdc_set_case_analysis {value ports} {
  global constants mode
  foreach port $ports {
    dict set constants $mode $port $value
  }
}

# The sign-off installation's at_mean_arrival gives a reference register on the layout.
# Here only the clock matters, so it returns the clock with a placeholder for the pin.
proc sdc_at_mean_arrival {clock} {
  return [list -clock $clock -reference_pin mean_arrival]
}

proc sdc_source {file} {
  if {[file tail $file] ne "sdc.tcl" || [file tail [file dirname $file]] ne "signoff"} {
    error "source $file is not read by this script"
  }
}

proc sdc_port_delay {kind args} {
  global delays mode
  set clock ""
  set sides {max min}
  set value ""
  set ports {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -reference_pin { incr i }
      -max { set sides max }
      -min { set sides min }
      -add_delay {}
      default {
        if {[string match -* $word]} {
          error "$kind $word is not read by this script"
        }
        if {$value eq ""} {
          set value $word
        } else {
          lappend ports {*}$word
        }
      }
    }
  }
  if {![string is double -strict $value] || [llength $ports] == 0} {
    error "$kind $args gives no delay and ports"
  }
  foreach port $ports {
    foreach side $sides {
      if {[dict exists $delays $mode $port $side] && [dict get $delays $mode $port $side clock] ne $clock} {
        error "$port has $kind to two clocks"
      }
      dict set delays $mode $port $side [dict create kind $kind clock $clock value $value]
    }
  }
}

proc ignored {args} {}

# READING
set clock_ports {}
set clocks [dict create]
set constants [dict create]
set delays [dict create]
set modes {}
foreach sdc $sdc_files {
  set mode [lindex [split [file tail $sdc] .] end-1]
  lappend modes $mode
  set clock_ports {}
  if {[catch {open $sdc} channel]} {
    fail "cannot read $sdc"
  }
  set text [read $channel]
  close $channel

  set reader [interp create]
  foreach command {get_ports delete_from_list create_clock set_case_analysis at_mean_arrival source} {
    $reader alias $command sdc_$command
  }
  $reader alias all_inputs sdc_all_ports input
  $reader alias all_outputs sdc_all_ports output
  $reader alias set_input_delay sdc_port_delay set_input_delay
  $reader alias set_output_delay sdc_port_delay set_output_delay
  foreach command {get_clocks get_lib_cells} {
    $reader alias $command lindex
  }
  foreach command {set_clock_uncertainty set_timing_derate set_driving_cell set_load} {
    $reader alias $command ignored
  }
  $reader eval {
    proc unknown {args} { error "[lindex $args 0] is not read by this script" }
  }
  if {[catch {$reader eval $text} message]} {
    fail "$sdc: $message"
  }
  interp delete $reader
}

# CHECKS
# Every signal port needs both delays in every mode, unless it is a clock or held
# constant there.
set rows {}
dict for {port direction} $directions {
  regsub {\[[0-9]+\]$} $port {} bus
  set kind [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  set references {}
  set cells {}
  foreach mode $modes {
    if {[dict exists $clocks $mode $port]} {
      lappend references [dict get $clocks $mode $port]
      lappend cells clock ""
    } elseif {[dict exists $constants $mode $port]} {
      lappend cells "case [dict get $constants $mode $port]" ""
    } else {
      foreach side {max min} {
        if {![dict exists $delays $mode $port $side]} {
          fail "$port has no $side $kind in $mode"
        }
        set delay [dict get $delays $mode $port $side]
        if {[dict get $delay kind] ne $kind} {
          fail "$port is an $direction but has [dict get $delay kind] in $mode"
        }
        lappend references [dict get $delay clock]
        lappend cells [dict get $delay value]
      }
    }
  }
  set key [list $bus $direction [join [lsort -unique $references] /] {*}$cells]
  dict incr rows $key
}

# REPORT
set headings [list port direction bits clock]
set format "%-24s %-9s %4s  %-7s"
foreach mode $modes {
  lappend headings "$mode max" "$mode min"
  append format "  %9s %9s"
}
set report [open $output_file w]
puts $report "# Port budgets generated by scripts/port_budgets.tcl from [join $sdc_files { and }]"
puts $report "# and the pins of [file tail $lef_file]. Do not edit."
puts $report "# Delays are in ps from the clock's mean arrival at the partition's registers."
puts $report ""
puts $report [format $format {*}$headings]
foreach key [lsort -dictionary [dict keys $rows]] {
  lassign $key bus direction clock
  set line [format $format $bus $direction [dict get $rows $key] $clock {*}[lrange $key 3 end]]
  puts $report [string trimright $line]
}
close $report
puts "port budgets: [dict size $directions] ports in [dict size $rows] groups, [llength $modes] modes, written to $output_file"
