# PORT REGISTERS
# An input port's budget leaves about 150 ps inside the partition, less than the wire from
# an edge pin to the middle of the lane. The placer pulls each port register towards its
# loads, so the registers are moved beside their pins and held there while the rest of the
# design is placed again around them. They are freed for legalization afterwards.
set block [ord::get_db_block]
set core [$block getCoreArea]
set held {}
set skipped_ports {clk rst_n test_mode scan_en}

foreach port [get_ports -filter "direction == input"] {
  set name [get_property $port name]
  if {[lsearch -exact $skipped_ports $name] >= 0 || [string match scan_in* $name]} {
    continue
  }
  set term [$block findBTerm $name]
  set pin_box [$term getBBox]
  set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]

  foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    if {[[$inst getMaster] isBlock] || [lsearch -exact $held $inst] >= 0} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set to_x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set to_y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation [expr {int($to_x)}] [expr {int($to_y)}]
    lappend held $inst
  }
}
puts "port registers held beside their pins: [llength $held]"

# Moved registers overlap each other, which the placer reads as density that it cannot
# spread (overflow stayed above 0.5), so the design is legalized before they are held.
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach inst $held {
  $inst setPlacementStatus PLACED
}
