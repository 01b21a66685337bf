set build_dir $::env(TOP_DIR)
read_db $build_dir/3_3_spares.odb
source [file dirname [info script]]/views.tcl
read_sdc $::env(TOP_FUNC_SDC)

# MODE PINS
# Sign-off holds test_mode and scan_en by case analysis in each mode, but repair skips
# constant nets, so both are released while their nets are buffered. test_mode then
# returns to its functional 0, because with it free the clock muxes would also pass
# clk into the PHY and register domains. scan_en stays free, so that the shift paths
# are timed as well.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

# CLOCK GATE CLONES
# The placer spreads a gate's registers wherever their data pulls them, and the read data
# registers of u_registers ended up in three groups up to 230 um apart. The tree builder
# then ran one gated net from the north of the centre column to the west channel through
# two long-wire buffers (138.4 ps of clock slew at TT, top-final-5). Registers of one gate
# are therefore grouped by place, within 40 um of the group's first register, and each
# group gets a gate at its centre: the original gate for the group nearest to it and a
# clone for every other group. The builder then balances every gate's short tree from
# the clock root. The original gate was first left where placement put it, and the hold
# gate of g_reorder[3] stood 121 um north of its only group, across u_coarse (whole-12).
set block [ord::get_db_block]
set group_reach [expr {40 * [$block getDbUnitsPerMicron]}]
set clones 0
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue

  set groups {}
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  foreach sink [lsort -integer -index 1 [lsort -integer -index 0 $sinks]] {
    lassign $sink x y iterm
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first_x first_y members
      if {abs($x - $first_x) <= $group_reach && abs($y - $first_y) <= $group_reach} {
        lset groups $index 2 [concat $members [list $sink]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $sink]]
    }
  }

  # The group nearest the gate keeps it.
  lassign [$gate getLocation] gate_x gate_y
  set nearest 0
  set nearest_distance inf
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] first_x first_y
    set distance [expr {abs($first_x - $gate_x) + abs($first_y - $gate_y)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  set number 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set members [lindex $groups $index 2]
    set sum_x 0
    set sum_y 0
    foreach sink $members {
      lassign $sink x y iterm
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    if {$index == $nearest} {
      $gate setLocation {*}$centre
      incr moved
      continue
    }
    incr number
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_group$number]
    set clone_net [odb::dbNet_create $block [$gated_net getName]_group$number]
    $clone_net setSigType [$gated_net getSigType]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $members {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}$centre
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock gates: $moved gates moved to their nearest group, $clones clones for the other groups"

# TIE CELLS AT PARTITION PINS
# Synthesis ties every constant input with one cell. The edge inputs of u_lane0 (west)
# and u_lane3 (east) have no neighbour, and their 112 pins on one tie net at both sides
# of the die read 1.68 ns of slew at SS against the lanes' 310 ps (tie-1). Each such pin
# gets a tie cell of its own, put down at the pin and legalized with the rest.
set ties {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
set pin_ties 0
foreach tie $ties {
  set output [lindex [lmap iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {set iterm} else continue
  }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  foreach load [$net getITerms] {
    if {![[[$load getInst] getMaster] isBlock]} continue
    set new_tie [odb::dbInst_create $block [$tie getMaster] partition_tie_$pin_ties]
    set new_net [odb::dbNet_create $block partition_tie_net_$pin_ties]
    $load disconnect
    $load connect $new_net
    [$new_tie findITerm [[$output getMTerm] getName]] connect $new_net
    lassign [$load getAvgXY] - x y
    $new_tie setLocation $x $y
    $new_tie setPlacementStatus PLACED
    incr pin_ties
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "tie cells: $pin_ties partition pins tied by a cell of their own"
global_connect
estimate_parasitics -placement

# PORT BUFFERS
# The PHY's serial and reference clock ports lie on its pins at the die edge and have no wire.
set_dont_touch [get_nets {tx_serial_p* tx_serial_n* phy_refclk}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ELECTRICAL REPAIR
# Repair buffers on the long nets land over the partitions or inside the PHY's halo,
# and legalization moves them to the nearest rows, up to 60 um away. The nets are
# therefore repaired again after legalization and the setup repair.
# The top's long nets cross the partitions on M7 alone and detour around the PHY, and
# after routing they carried 1.4 to 1.8 times the platform's estimate of resistance and
# capacitance for their bounding box (rst_n to the PHY reset synchronizer, 8.3 kOhm and
# 43.5 fF over 177 um, 478.6 ps of slew at SS in top-final-6). The repair here therefore
# estimates the wires 1.5 times the platform's figures.
set_wire_rc -signal -resistance 4.85E-02 -capacitance 2.60E-01
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# The clocks are still ideal, so only setup is repaired here. Hold waits for the tree.
# The register read crossing moved by 100 ps between placements of the same netlist,
# so setup is repaired to a 50 ps margin.
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 50
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 10

# LEGALIZATION
# The last legalization moves a few repaired drivers again, so their nets get one more
# repair and an incremental legalization. The slew margin is 20%, because with 10% the
# test_mode net to the clock gates' test enables read 435 ps (limit 320) on global routes.
# test_mode is free only here, since a repair at global route buffers it along wires
# that cross the partitions, where the repair's own legalization finds no row.
detailed_placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement -incremental
optimize_mirroring
check_placement -verbose
global_connect
set_case_analysis 0 [get_ports test_mode]

write_db $build_dir/3_4_detail_place.odb
file copy -force $build_dir/3_4_detail_place.odb $build_dir/3_place.odb

source [file dirname [info script]]/report.tcl
