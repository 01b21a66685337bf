set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $common_dir/kit.tcl
read_db $build_dir/1_synth.odb
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# SYNTHESIS BUFFERS
remove_buffers

source $common_dir/scan_swap.tcl

# CORE SIZE
# The core holds the scanned netlist and the macros at the starting utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.270
if {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne ""} {
  set core_height [expr {$row_height * round($::env(CORE_HEIGHT) / $row_height)}]
  set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
} else {
  set core_width [expr {$site_width * round(sqrt($core_area / $::env(CORE_ASPECT)) / $site_width)}]
  set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
}
set margin $::env(CORE_MARGIN)
puts [format "core: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
source $common_dir/macros.tcl
source $::env(LEVEL_DIR)/macros.tcl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# TAPS
# Rows are cut 2 um around each macro, which is also the macro keep-out.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $build_dir/2_1_floorplan.odb
