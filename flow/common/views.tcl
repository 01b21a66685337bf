set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
source $common_dir/kit.tcl
read_db $build_dir/6_final.odb
set design [[ord::get_db_block] getName]
set view_dir $build_dir/abstract
file mkdir $view_dir

# CONSTRAINTS
# The timing model counts an input's driving cell into every arc it writes, so the
# views are written from a copy of the constraints without set_driving_cell. The tree
# is built, so the clock is propagated and the port budgets follow it.
set source [open $::env(SDC_FILE)]
set copy [open $view_dir/${design}_views.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $view_dir/${design}_views.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# ASAP7 has one set of extraction rules, used at every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# ABSTRACT
# The abstract's obstructions reach the pins at the die edge and would close them to the
# top's router, while the partition's own wires also run in the band outside the core.
# Every routing layer is therefore closed over the whole die, except for a strip as deep
# as the pins along each edge that has pins on that layer. In that strip only the pins
# and 48 nm either side of them stay open.
proc open_intervals {low high holes} {
  set found {}
  foreach hole [lsort -real -index 0 $holes] {
    lassign $hole start end
    if {$start > $low} {
      lappend found [list $low $start]
    }
    set low [expr {max($low, $end)}]
  }
  if {$high > $low} {
    lappend found [list $low $high]
  }
  return $found
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set clearance [expr {48 * $dbu / 1000}]
  set tech [[ord::get_db] getTech]

  # pins on each layer and edge, as {start end depth} along the edge
  set edge_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lassign $die_box x0 y0 x1 y1
        if {[$box xMin] == $x0} {
          dict lappend edge_pins [list $layer west] [list [$box yMin] [$box yMax] [expr {[$box xMax] - $x0}]]
        } elseif {[$box xMax] == $x1} {
          dict lappend edge_pins [list $layer east] [list [$box yMin] [$box yMax] [expr {$x1 - [$box xMin]}]]
        } elseif {[$box yMin] == $y0} {
          dict lappend edge_pins [list $layer south] [list [$box xMin] [$box xMax] [expr {[$box yMax] - $y0}]]
        } elseif {[$box yMax] == $y1} {
          dict lappend edge_pins [list $layer north] [list [$box xMin] [$box xMax] [expr {$y1 - [$box yMin]}]]
        } else {
          error "views: pin [$bterm getName] does not touch the die edge"
        }
      }
    }
  }

  set obstructions "  OBS\n"
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 6} continue
    set name [$layer getName]
    lassign $die_box x0 y0 x1 y1
    set rects {}
    set inner $die_box
    dict for {key pins} $edge_pins {
      lassign $key pin_layer edge
      if {$pin_layer eq $name} {
        set depth [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
        set holes [lmap pin $pins {
          list [expr {[lindex $pin 0] - $clearance}] [expr {[lindex $pin 1] + $clearance}]
        }]
        switch $edge {
          west {
            lset inner 0 [expr {$x0 + $depth}]
            foreach span [open_intervals $y0 $y1 $holes] {
              lappend rects [list $x0 [lindex $span 0] [expr {$x0 + $depth}] [lindex $span 1]]
            }
          }
          east {
            lset inner 2 [expr {$x1 - $depth}]
            foreach span [open_intervals $y0 $y1 $holes] {
              lappend rects [list [expr {$x1 - $depth}] [lindex $span 0] $x1 [lindex $span 1]]
            }
          }
          south {
            lset inner 1 [expr {$y0 + $depth}]
            foreach span [open_intervals $x0 $x1 $holes] {
              lappend rects [list [lindex $span 0] $y0 [lindex $span 1] [expr {$y0 + $depth}]]
            }
          }
          north {
            lset inner 3 [expr {$y1 - $depth}]
            foreach span [open_intervals $x0 $x1 $holes] {
              lappend rects [list [lindex $span 0] [expr {$y1 - $depth}] [lindex $span 1] $y1]
            }
          }
        }
      }
    }
    append obstructions "    LAYER $name ;\n"
    foreach rect [linsert $rects 0 $inner] {
      append obstructions [format "     RECT %.3f %.3f %.3f %.3f ;\n" \
        {*}[lmap value $rect {expr {$value / double($dbu)}}]]
    }
  }
  append obstructions "  END\nEND $design\n\nEND LIBRARY\n"

  set file [open $view_dir/$design.lef]
  set text [read $file]
  close $file
  # The top mirrors the east lanes, which LEF allows only with a symmetry statement.
  regsub {CLASS BLOCK ;} $text "CLASS BLOCK ;\n  SYMMETRY X Y ;" text
  set start [string first "  OBS" $text]
  set file [open $view_dir/$design.lef w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $file
}
