set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
source $common_dir/kit.tcl
read_db $build_dir/3_place.odb
set design [[ord::get_db_block] getName]
set view_dir $build_dir/placed
file mkdir $view_dir

# The timing model counts an input's driving cell into every arc it writes, so the
# views are written from a copy of the constraints without set_driving_cell.
set source [open $::env(SDC_FILE)]
set copy [open $view_dir/${design}_views.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $view_dir/${design}_views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
source $common_dir/input_limits.tcl
input_slew_limits $view_dir/${design}_$corner.lib

# The abstract's obstructions reach the pins at the die edge, which would close them
# to the top's router. They are cut back to the core, since only pins lie outside it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_rect [format "RECT %.3f %.3f %.3f %.3f ;" \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  set file [open $view_dir/$design.lef]
  set text [read $file]
  close $file
  # The top mirrors the east lanes, which LEF allows only with a symmetry statement.
  regsub {CLASS BLOCK ;} $text "CLASS BLOCK ;\n  SYMMETRY X Y ;" text
  set start [string first "  OBS" $text]
  set obstructions [regsub -all {RECT[^;]*;} [string range $text $start end] $core_rect]
  set file [open $view_dir/$design.lef w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $file
}
