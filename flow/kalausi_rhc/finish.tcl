set build_dir $::env(TOP_DIR)
read_db $build_dir/5_3_eco.odb

# SERIAL PORTS
# Each serial port lies exactly on its PHY pin, so the router gives the net no wire and
# extraction no load. One M5 segment along the pin is the net's wire.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach bterm [$block getBTerms] {
  if {![string match tx_serial* [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set half_width [expr {[$box getDX] / 2}]
  set wire [odb::dbWire_create [$bterm getNet]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $m5 ROUTED
  $encoder addPoint $x [expr {[$box yMin] + $half_width}]
  $encoder addPoint $x [expr {[$box yMax] - $half_width}]
  $encoder end
}

# FILL
# Plain fillers only, since decaps placed after routing can break spacing to the wires.
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build_dir/6_1_fill.odb
file copy -force $build_dir/6_1_fill.odb $build_dir/6_final.odb

# VIEWS
# The DEF feeds the GDS stream, and the netlist, without taps or fill, feeds flat timing.
write_def $build_dir/6_final.def
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match TAPCELL* $master_name] || [string match FILLER* $master_name]} {
    lappend physical_only $master_name
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/6_final.v

# LAYOUT PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $build_dir/6_final.png
