set build_dir $::env(TOP_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set mode $::env(ECO_MODE)
read_db $build_dir/[dict get {shift 5_route.odb func 5_3_eco_shift.odb hold 5_3_eco.odb} $mode]
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc [dict get [list shift $::env(TOP_SHIFT_SDC) func $::env(TOP_FUNC_SDC) hold $::env(TOP_FUNC_SDC)] $mode]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# MODE
# The shift pass runs first, on the routed database, and the functional pass then
# repairs, routes and reports the whole ECO. scan_en stays free in the functional pass,
# as in the tree and routing stages, so that the scan links are repaired as well.
# A hold pass then reads the functional pass's own extraction and mends what is still
# short. The functional pass repairs against the routing stage's parasitics, and in
# scan-tree-2 one lane output into an edge pipe register came out of it at -0.6 ps of
# hold at FF, which the stage report and sign-off both read.

# PARASITICS
# Extraction drops the router's patches from the database in memory, so the routing
# stage's own SPEF is read, into both corners, and the hold pass reads the functional
# pass's. The nets of the shift pass are not in the routing stage's SPEF and are taken
# without wire, which reads their hold short.
set parasitics [expr {$mode eq "hold" ? "5_3_eco.spef" : "5_route.spef"}]
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/$parasitics
}
if {$mode in {func hold}} {
  set_case_analysis 0 [get_ports scan_en]
}
foreach {corner side} {slow max fast min} {
  puts [format "eco %s: before, %s %s worst %.1f ps" $mode $corner $side \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
}
if {$mode in {func hold}} {
  unset_case_analysis [get_ports scan_en]
}

# HOLD REPAIR
# Only the new hold buffers may move. Every other cell is locked while they are
# legalized and keeps its old status afterwards. In func the margin covers the 7 ps by
# which the routed hold came out below the repair's estimate, and the few ps by which
# flat timing reads hold inside the partitions worse than their views. Shift mode runs
# at 10 ns, so only its hold is repaired, and the paths that it touches are scan links,
# crossings and port inputs, with most of a core period of functional setup slack. In
# shift mode the port inputs count from the mean arrival of every register on clk, and
# in flat timing the partitions' registers pulled that reference about 50 ps before the
# latest register port flops (reg_addr[7] to u_reg_port.cross_addr[7], -29.4 ps at the
# slow corner with a margin of 10). A margin of 40 ps in the shift pass asked for hold
# buffers on 2,561 endpoints, most of them scan links, and stopped at the buffer limit
# (RSZ-0060, top-final-3), so the ports keep 20 ps. Paths between the top's own
# registers get the flow's 15 ps, as in the functional pass. A scan link within one leaf
# has about 23 ps of hold at FF once routed, and a margin of 20 ps put a buffer on 547
# of 1,513 such links (scan-tree-1).
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# SLEW BY SIZING
# Sizing before the hold and setup repairs lets them see the new drivers. Each round
# steps a driver up by one size, and four rounds took the edge pipelines' input buffers
# only from BUFx2 to BUFx6f (343 ps at SS in top-final-5). Twelve rounds reach the
# strongest buffer from the weakest. The library's 320 ps limit is tightened by 10% for
# the rerouted nets.
if {$mode eq "func"} {
  source [file dirname [info script]]/../common/size_drivers.tcl
  set_max_transition 288 [current_design]
  size_drivers $::env(TOP_LAYOUT_DONT_USE) {slow fast} 12
}

# REPEATERS
# The lock-lost flag runs from the framer south of u_coarse to its synchronizer north of
# it, 230 um round the block through the west channel, and stayed at 342.9 ps at SS behind
# a BUFx24 (whole-3). A net that is still over the limit after sizing gets a buffer in the
# middle of its detour.
if {$mode eq "func"} {
  source [file dirname [info script]]/../common/repeaters.tcl
  puts "eco func: [add_repeaters slow BUFx12f_ASAP7_75t_L] repeaters"
}

# REGISTER PORT INPUTS
# In shift mode the register port's input flops are clocked through the register domain's
# test clock chain, which reached them 17 ps after the core at FF once routed, where the
# tree stage had set it 11 ps ahead. Flat timing then takes the port inputs from a
# reference register that the partitions' registers pull 12.1 ps earlier than the top's
# own, and reg_addr[10] met hold by 5.7 ps here but missed by 6.4 ps in flat timing
# (whole-13). The shift pass therefore repairs these inputs as if they came 20 ps earlier
# than the other ports, which keep their 20 ps through 5 ps on top of the margin.
if {$mode eq "shift"} {
  set_input_delay {*}$::core -min -5 $::inputs
  set_output_delay {*}$::core -min -5 $::digital_outputs
  set_input_delay {*}$::core -min -25 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
}

# The hold pass reads routed wires, so it keeps 5 ps only, for the wires of its own buffers.
repair_timing -hold -hold_margin [expr {$mode eq "hold" ? 5 : 15}] -setup_margin 25

# The shift pass cannot see functional setup, and where an input fans out both to a
# register that needs hold in shift and to a clock gate's enable, its buffers delayed
# the gate (dose_valid to u_dose.u_data_gate, -3.8 ps). Functional setup is therefore
# repaired after the hold repair, without removing buffers, so that such a fanout is
# split rather than the hold buffers taken out.
# The margin is 25 ps, since sign-off read such a path at least 17 ps worse than this
# session did (dose_valid to u_dose.u_step_gate in top-final-7, -2.6 ps at sign-off where
# this stage's worst was +14.6 ps).
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 25 -skip_buffer_removal
}
# A resized cell stays free to move, since it can overlap its neighbour (output2525 on
# input2462 in top-final-3).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {1500 300}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
  }
}

# TOUCHED NETS
# Nets on new, resized or moved cells lose their wires, so that the router takes them
# again from the incremental global route.
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $mode: $added cells added, $changed changed, [dict size $touched] nets to route again"
# The router can stop with DRT-1231 at a pin that the ECO did not touch. flow/common/eco.sh
# then runs the functional pass again with those pins listed, and their nets lose their
# wires as well.
if {$mode in {func hold} && [info exists ::env(ECO_CLEAR_PINS)]} {
  foreach pin_name [split [string trim $::env(ECO_CLEAR_PINS)]] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: $pin_name, named by the router, is not a connected pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco $mode: wires of [[$iterm getNet] getName] destroyed for $pin_name"
  }
}
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_${mode}_congestion.rpt
check_placement -verbose

if {$mode eq "shift"} {
  write_db $build_dir/5_3_eco_shift.odb
  exit
}

# DETAILED ROUTE
# The nets of both passes are routed here.
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/5_3_eco_antenna.rpt
global_connect

write_db $build_dir/5_3_eco.odb

set markers 0
if {[file exists $report_dir/5_3_eco_drc.rpt]} {
  set file [open $report_dir/5_3_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "eco: $markers markers"

# TIMING AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $report_dir/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/5_3_eco.spef
}
set stage 5_3_eco
source [file dirname [info script]]/stage_report.tcl
if {$markers > 0} {
  error "eco: $markers markers left, see $report_dir/5_3_eco_drc.rpt"
}
