set build_dir $::env(TOP_DIR)
source [file dirname [info script]]/../common/macros.tcl
read_db $build_dir/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# BLOCKS
proc find_block {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    error "floorplan: no instance $name of $master_name"
  }
  return $inst
}
set lanes [lmap index {0 1 2 3} {find_block u_lane$index rhc_lane}]
set coarse [find_block u_coarse rhc_coarse]
set phy [find_block u_phy tx_phy]
set banks [banks_by_index fakeregfile_128x64]
if {[llength $banks] != 4} {
  error "floorplan: [llength $banks] reorder banks, 4 expected"
}

set lane_master [[lindex $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set coarse_width [um [[$coarse getMaster] getWidth]]
set coarse_height [um [[$coarse getMaster] getHeight]]
set phy_width [um [[$phy getMaster] getWidth]]
set phy_height [um [[$phy getMaster] getHeight]]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# GRID
# Block origins sit on the M4 tracks (0.048 um) as well as on the rows (0.27 um), so
# the margin and the lane pitch are multiples of 2.16 um. Channels are rounded down to
# whole sites and keep one track spare, so that none exceeds 10 um after place_macro has
# moved a block onto its pin tracks.
set site_width 0.054
set block_grid 2.16
proc on_sites {value} {
  return [expr {0.054 * ceil($value / 0.054 - 1e-6)}]
}
proc on_rows {value} {
  return [expr {0.270 * ceil($value / 0.270 - 1e-6)}]
}

# OUTLINE
# The lanes fill the west and east columns, two high with one channel between them.
# The centre column is as wide as the coarse partition with a channel on each side,
# or as the PHY with its halo, whichever is wider.
set margin $block_grid
set channel [expr {$site_width * floor((10.0 - 0.048) / $site_width)}]
set phy_halo 8.0
set centre_width [on_sites [expr {max($coarse_width + 2 * $channel, $phy_width + 2 * $phy_halo)}]]
set column_width [on_sites $lane_width]
set lane_pitch [expr {$block_grid * floor(($lane_height + $channel) / $block_grid)}]
set lane_channel [expr {$lane_pitch - $lane_height}]
set core_width [expr {2 * $column_width + $centre_width}]
set core_height [on_rows [expr {$lane_pitch + $lane_height}]]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set aspect [expr {$die_width / $die_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f" \
  $die_width $die_height $core_width $core_height $aspect]
puts [format "floorplan: %.2f um between lanes 0 and 1" $lane_channel]
if {$aspect < 1.75 || $aspect > 2.25} {
  error [format "floorplan: die aspect %.2f; at this width the lane must be about %.1f um tall" \
    $aspect [expr {($core_width / 2.0 - $channel - $margin) / 2.0}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# LANES
# Lanes 0 and 1 stand on the west side, 2 and 3 on the east, so that lanes with
# adjacent columns touch. The east lanes are mirrored to turn their ports to the centre.
set west_x $margin
set east_x [expr {$margin + $column_width + $centre_width + $column_width - $lane_width}]
set east_x [expr {$margin + $site_width * floor(($east_x - $margin) / $site_width)}]
set south_y $margin
set north_y [expr {$margin + $lane_pitch}]
foreach {index x y orientation} [list \
    0 $west_x $north_y R0 \
    1 $west_x $south_y R0 \
    2 $east_x $south_y MY \
    3 $east_x $north_y MY] {
  place_macro -macro_name u_lane$index -location [list $x $y] -orientation $orientation
}

# PHY
# Abutted at the centre of the south edge, serial side outward.
set serial_y {}
foreach mterm [[$phy getMaster] getMTerms] {
  if {[string match tx_serial* [$mterm getName]]} {
    lappend serial_y [um [[$mterm getBBox] yMin]]
  }
}
set phy_orientation [expr {[tcl::mathfunc::max {*}$serial_y] < $phy_height / 2 ? "R0" : "MX"}]
# place_macro keeps to the core, so the PHY is placed directly, with its parallel pins
# on the M5 tracks.
set centre_x [expr {$die_width / 2.0}]
set track_grid [$block findTrackGrid [[$block getTech] findLayer M5]]
set track_origin [lindex [$track_grid getGridPatternX 0] 0]
set track_pitch [lindex [$track_grid getGridPatternX 0] 2]
set pin_box [[lindex [[[$phy getMaster] findMTerm tx_data\[0\]] getMPins] 0] getBBox]
set pin_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set phy_x [expr {round(($centre_x - $phy_width / 2.0) * $dbu)}]
set phy_x [expr {$phy_x - (($phy_x + $pin_centre - $track_origin) % $track_pitch)}]
$phy setOrient $phy_orientation
$phy setLocation $phy_x 0
$phy setPlacementStatus LOCKED
set phy_top $phy_height

# REORDER BANKS
# Two mirrored pairs above the PHY halo, lanes 0 and 1 west of the centre and 2 and 3
# east of it. The pins of each pair face one logic gap, where the write and read
# registers sit.
set pin_x {}
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    lappend pin_x [um [[$mterm getBBox] xMin]]
  }
}
set pins_west [expr {[tcl::mathfunc::max {*}$pin_x] < $bank_width / 2}]
set pair_gap 20.0
set pair_width [expr {2 * $bank_width + $pair_gap}]
set pair_space 20.0
set band_width [expr {2 * $pair_width + $pair_space}]
set band_y [expr {$margin + [on_rows [expr {$phy_top + $phy_halo - $margin}]]}]
set band_x [expr {$margin + [on_sites [expr {$centre_x - $band_width / 2.0 - $margin}]]}]
foreach pair {0 1} {
  set pair_x [expr {$band_x + $pair * ($pair_width + $pair_space)}]
  set left [lindex $banks [expr {2 * $pair}]]
  set right [lindex $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name $left -location [list $pair_x $band_y] \
    -orientation [expr {$pins_west ? "MY" : "R0"}]
  place_macro -macro_name $right \
    -location [list [expr {$pair_x + [on_sites [expr {$bank_width + $pair_gap}]]}] $band_y] \
    -orientation [expr {$pins_west ? "R0" : "MY"}]
}
set band_top [expr {$band_y + $bank_height}]

# COARSE PARTITION
# Centred between the west and east lanes, and as close to the die's mid-line as the
# reorder band below it allows. The dose input logic fills the band above it.
set dose_band 10.0
set coarse_x [expr {$margin + $column_width + [on_sites [expr {($centre_width - $coarse_width) / 2.0}]]}]
set centred_y [expr {$die_height / 2.0 - $coarse_height / 2.0}]
set lowest_y [expr {$band_top + $channel}]
set coarse_y [expr {$margin + [on_rows [expr {max($centred_y, $lowest_y) - $margin}]]}]
if {$coarse_y + $coarse_height > $margin + $core_height - $dose_band} {
  error "floorplan: no room for the dose input band above u_coarse"
}
place_macro -macro_name u_coarse -location [list $coarse_x $coarse_y] -orientation R0
puts [format "floorplan: u_coarse %.1f um above the die's mid-line" \
  [expr {$coarse_y + $coarse_height / 2.0 - $die_height / 2.0}]]

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    if {$inst ne $phy && ([$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax])} {
      error "floorplan: [$inst getName] lies outside the core"
    }
    puts [format "floorplan: %-40s %-18s %s (%.3f %.3f) (%.3f %.3f)" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
      [um [$box xMax]] [um [$box yMax]]]
  }
}

# PHY KEEP-OUTS
# No cell within the halo, and no top signal on M1 to M7 over the body. The halo is a
# placement blockage without rows, taken up to the next row boundary. It is not an
# instance halo, because pdngen would then also cut the straps there and leave the
# rows just above it unfed. The routing blockage stops short of the pin edges so that
# the pins keep their access.
set phy_box [$phy getBBox]
set halo [expr {round($phy_halo * $dbu)}]
set halo_top [expr {round(($margin + [on_rows [expr {$phy_top + $phy_halo - $margin}]]) * $dbu)}]
set keep_out [odb::Rect x [expr {[$phy_box xMin] - $halo}] [$phy_box yMin] \
  [expr {[$phy_box xMax] + $halo}] $halo_top]
odb::dbBlockage_create $block [$keep_out xMin] [$keep_out yMin] [$keep_out xMax] [$keep_out yMax]
set pin_depth 0
foreach mterm [[$phy getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  set pin_depth [expr {max($pin_depth, min([$box yMax], [[$phy getMaster] getHeight] - [$box yMin]))}]
}
set inset [expr {$pin_depth + round(0.2 * $dbu)}]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer_name] \
    [$phy_box xMin] [expr {[$phy_box yMin] + $inset}] \
    [$phy_box xMax] [expr {[$phy_box yMax] - $inset}]
}

# ROWS AND TAPS
# Rows are cut 2 um around every block, and every row that reaches into the PHY's halo
# is removed.
cut_rows -halo_width_x 2 -halo_width_y 2
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [$keep_out xMin] && [$box xMin] < [$keep_out xMax]
      && [$box yMax] > [$keep_out yMin] && [$box yMin] < [$keep_out yMax]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed rows removed from the PHY halo"
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $build_dir/2_1_floorplan.odb
