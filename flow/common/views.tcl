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
# The partition's own wires also run in the band between the core and the die edge, so
# every routing layer is obstructed over the whole die, pins included, as the PHY's view
# is. A strip left open beside the pins cost the top's router every access point there
# (DRT-0073).
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_rect [format "RECT %.3f %.3f %.3f %.3f ;" \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set obstructions "  OBS\n"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 6} continue
    append obstructions "    LAYER [$layer getName] ;\n     $die_rect\n"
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
