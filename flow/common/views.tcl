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
source $common_dir/input_limits.tcl
input_slew_limits $view_dir/${design}_$corner.lib

# ABSTRACT
# The abstract is written with the exact shapes as obstructions. Inside the core they
# are merged into one rectangle a layer. In the band between the core and the die edge,
# where the partition's own wires reach its pins, each shape stays as it is, so that the
# top's router keeps off them but may still use the rest of the band. Obstructing the
# whole band left the top's channels congested (GRT-0116, top_test), and leaving it open
# gave the top 11 LVS shorts and 185 DRC markers against those wires (top-final-2).
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$design.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {$value / double($dbu)}
  }]
  lassign $core_box core_x0 core_y0 core_x1 core_y1

  set file [open $view_dir/$design.lef]
  set text [read $file]
  close $file
  set start [string first "  OBS" $text]

  # shapes of each routing layer that leave the core
  set band {}
  set layer ""
  foreach line [split [string range $text $start end] \n] {
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} continue
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} continue
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} continue
    if {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1} continue
    dict lappend band $layer [list $x0 $y0 $x1 $y1]
  }

  set obstructions "  OBS\n"
  foreach tech_layer [[ord::get_db_tech] getLayers] {
    if {[$tech_layer getType] ne "ROUTING" || [$tech_layer getRoutingLevel] > 6} continue
    set name [$tech_layer getName]
    append obstructions "    LAYER $name ;\n"
    append obstructions [format "     RECT %.3f %.3f %.3f %.3f ;\n" {*}$core_box]
    if {[dict exists $band $name]} {
      foreach rect [dict get $band $name] {
        append obstructions [format "     RECT %.3f %.3f %.3f %.3f ;\n" {*}$rect]
      }
    }
  }
  append obstructions "  END\nEND $design\n\nEND LIBRARY\n"

  # The top mirrors the east lanes, which LEF allows only with a symmetry statement.
  regsub {CLASS BLOCK ;} $text "CLASS BLOCK ;\n  SYMMETRY X Y ;" text
  set start [string first "  OBS" $text]
  set file [open $view_dir/$design.lef w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $file
}
