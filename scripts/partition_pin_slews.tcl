# PARTITION PIN SLEWS
# A query, not a check: it gives no verdict. It reads the three final netlists as one
# hierarchy with each level's extraction, as flat timing does, and reports the slew at the
# first kit cells behind every partition input, where the kit's tables end at 320 ps.
# Sign-off's electrical check reads the views' limits at the partition pins; this shows
# what the cells behind them see. Times are in the kit's unit, ps.
set corner $::env(PIN_SLEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set report $::env(PIN_SLEW_REPORT)
set kit_limit 320.0

# LIBERTY
set corner_tag [dict get {slow SS fast FF} $corner]
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner_tag}_nldm_*.lib*]] {
  if {[string match *250407* $file]} continue
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty views/tx_phy_[string tolower $corner_tag].lib

# DESIGN
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_COARSE_NETLIST)
link_design kalausi_rhc
read_spef $::env(FLAT_TOP_SPEF)
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $instance $::env(FLAT_LANE_SPEF)
}
read_spef -path u_coarse $::env(FLAT_COARSE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/kalausi_rhc.func.sdc
set_propagated_clock [all_clocks]

# FIRST CELLS
# A partition input's first cells are the leaf inputs on the partition's net of the
# pin's name. A pin with none is left unconnected by the partition.
set rows {}
set unloaded 0
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_coarse} {
  foreach hpin [get_pins $instance/*] {
    if {[get_property $hpin direction] ne "input"} continue
    set worst 0.0
    set worst_pin ""
    set net [get_nets -quiet $instance/[get_property $hpin lib_pin_name]]
    if {$net eq ""} {
      incr unloaded
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$worst_pin eq "" || $slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    if {$worst_pin eq ""} {
      incr unloaded
      continue
    }
    lappend rows [list [get_full_name $hpin] $worst_pin $worst]
  }
}
if {[llength $rows] == 0} {
  puts "partition pin slews: no partition input with a load"
  exit 1
}
set rows [lsort -real -decreasing -index 2 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 2] > $kit_limit} {
    incr over
  }
}
set file [open $report w]
puts $file "partition input, worst first cell, slew (ps) at $corner_tag"
foreach row $rows {
  puts $file [format "%-40s %-60s %7.1f" {*}$row]
}
close $file
lassign [lindex $rows 0] hpin pin slew
puts [format "partition pin slews %s: %d loaded inputs, %d over %.0f ps, worst %.1f ps at %s behind %s; %d inputs load nothing" \
  $corner_tag [llength $rows] $over $kit_limit $slew $pin $hpin $unloaded]
