set build_dir $::env(TOP_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set mode $::env(ECO_MODE)
read_db $build_dir/[dict get {shift 5_route.odb func 5_3_eco_shift.odb hold_shift 5_3_eco.odb hold 5_3_eco.odb
  slew 5_3_eco.odb} $mode]
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
set timing_mode [expr {$mode in {shift hold_shift} ? "shift" : "func"}]
read_sdc [dict get [list shift $::env(TOP_SHIFT_SDC) func $::env(TOP_FUNC_SDC)] $timing_mode]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
source [file dirname [info script]]/../common/size_drivers.tcl
source [file dirname [info script]]/../common/repeaters.tcl

# MODE
# The shift pass runs first, on the routed database, and the functional pass then
# repairs, routes and reports the whole ECO. scan_en stays free in the functional pass,
# as in the tree and routing stages, so that the scan links are repaired as well.
# Two hold passes, shift mode first, then read the previous pass's own extraction and
# mend what is still short. The functional pass repairs against the routing stage's
# parasitics, and in scan-tree-2 one lane output into an edge pipe register came out of
# it at -0.6 ps of hold at FF, which the stage report and sign-off both read. In
# whole-17 scan_in[1] came out of the shift pass at -3.1 ps in flat timing.
# Slew passes come last and read the extraction of the pass before, as the hold passes do.
set hold_pass [expr {$mode in {hold hold_shift}}]
set later_pass [expr {$mode in {hold hold_shift slew}}]

# PARASITICS
# Extraction drops the router's patches from the database in memory, so the routing
# stage's own SPEF is read, into both corners, and the hold pass reads the functional
# pass's. The nets of the shift pass are not in the routing stage's SPEF and are taken
# without wire, which reads their hold short.
set parasitics [expr {$later_pass ? "5_3_eco.spef" : "5_route.spef"}]
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/$parasitics
}

# PORT REFERENCE
# The constraints count the port budgets from the register nearest the mean clock
# arrival. Here that is the mean of the top's own registers, but in flat timing it is the
# mean of every register on the die, which the partitions' registers set. The routing
# stage's flat reference query measured that register's arrival in each mode and corner,
# and each budget is counted from whichever reference makes it the harder to meet, so
# that both the top's sign-off and flat timing see the repaired paths. In top-tree-6 the
# partitions came 5.5 ps after the top's registers at FF and 48 ps after them at SS, and
# dose_valid into u_dose.u_step_gate met setup by 26.9 ps here but missed it by 45.9 ps
# in flat timing.
source [file dirname [info script]]/port_reference.tcl
set reference_offsets [set_reference_budgets $timing_mode $report_dir/flat_reference.txt]
puts [format "eco %s: flat reference from the top's, early FF %+.1f ps, late SS %+.1f ps, early SS %+.1f ps, late FF %+.1f ps" \
  $mode {*}[lmap key {fast,min slow,max slow,min fast,max} {dict get $reference_offsets $key}]]

if {$timing_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
foreach {corner side} {slow max fast min} {
  puts [format "eco %s: before, %s %s worst %.1f ps" $mode $corner $side \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
}
if {$timing_mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}

# HOLD REPAIR
# Only the new hold buffers may move. Every other cell is locked while they are
# legalized and keeps its old status afterwards. In func the margin covers the 7 ps by
# which the routed hold came out below the repair's estimate, and the few ps by which
# flat timing reads hold inside the partitions worse than their views. Shift mode runs
# at 10 ns, so only its hold is repaired, and the paths that it touches are scan links,
# crossings and port inputs, with most of a core period of functional setup slack. Every
# path gets the flow's 15 ps, port budgets counted as above. A
# scan link within one leaf has about 23 ps of hold at FF once routed, and a margin of
# 20 ps put a buffer on 547 of 1,513 such links (scan-tree-1).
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
  set_max_transition 288 [current_design]
  size_drivers $::env(TOP_LAYOUT_DONT_USE) {slow fast} 12
}

# REPEATERS
# The lock-lost flag runs from the framer south of u_coarse to its synchronizer north of
# it, 230 um round the block through the west channel, and stayed at 342.9 ps at SS behind
# a BUFx24 (whole-3). A net that is still over the limit after sizing gets a buffer in the
# middle of its detour.
if {$mode eq "func"} {
  puts "eco func: [add_repeaters slow BUFx12f_ASAP7_75t_L] repeaters"
}

# SLEW AFTER THE REROUTE
# A resized driver's input net loses its wires as well, and the router may take it by
# another way. In whole-20 the input net of wire2576 left M7 over u_coarse for M3 and M2 in
# the west channel and read 334.5 ps at SS against 320. Slew passes read the last
# extraction and mend what is over, until one changes nothing.
# Nets of several pins are buffered on placement estimates at 1.5 times the platform's
# wire RC, as in placement.
if {$mode eq "slew"} {
  set_wire_rc -signal -resistance 4.85E-02 -capacitance 2.60E-01
  mend_slew $::env(TOP_LAYOUT_DONT_USE) BUFx12f_ASAP7_75t_L slew$::env(ECO_SLEW_PASS)_repeater
}

# The hold pass reads routed wires, so it keeps 5 ps only, for the wires of its own buffers.
if {$mode ne "slew"} {
  repair_timing -hold -hold_margin [expr {$hold_pass ? 5 : 15}] -setup_margin 25
}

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
legalize_changed $before -max_displacement {1500 300}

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
if {$mode eq "slew"} {
  set count [open $report_dir/5_3_eco_slew.txt w]
  puts $count [expr {$added + $changed}]
  close $count
}
if {$mode ne "shift"} {
  clear_router_pins "eco $mode"
}
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_${mode}_congestion.rpt
check_placement -verbose

if {$mode eq "shift"} {
  write_db $build_dir/5_3_eco_shift.odb
  exit
}

# DETAILED ROUTE
# The nets of both passes are routed here. A hold pass that changed nothing leaves the
# database and its extraction as they are.
set rerouted [expr {!$later_pass || $added + $changed > 0}]
if {$rerouted} {
  detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $report_dir/5_3_eco_antenna.rpt
  global_connect
  write_db $build_dir/5_3_eco.odb
}

set markers 0
if {[file exists $report_dir/5_3_eco_drc.rpt]} {
  set file [open $report_dir/5_3_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "eco: $markers markers"

# TIMING AFTER THE ECO
if {$rerouted} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $report_dir/5_3_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $report_dir/5_3_eco.spef
  }
}
if {$timing_mode eq "func"} {
  set stage 5_3_eco
  source [file dirname [info script]]/stage_report.tcl
} else {
  # Shift mode runs at 10 ns, so its report gives the worst slacks and the hold paths.
  set stage 5_3_eco_shift_mode
  set summary [open $report_dir/${stage}_summary.txt w]
  foreach {corner side check} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-5s %-4s worst %8.1f ps, total negative %10.1f ps" $check $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  close $summary
  report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 > $report_dir/${stage}_hold.txt
}
# PORT INPUTS
# Hold of the port inputs at FF as the top's sign-off counts it and as flat timing does
set summary [open $report_dir/${stage}_summary.txt a]
set reference_inputs [lindex [reference_ports $timing_mode input] 0]
foreach {reference offset} [list top 0.0 flat [dict get $reference_offsets fast,min]] {
  set_input_delay {*}$::core -min $offset $reference_inputs
  lassign [port_input_hold $timing_mode] port_slack port_endpoint
  puts $summary [format "ports fast hold worst %8.1f ps at %s, from the %s reference (%+.1f ps)" \
    $port_slack $port_endpoint $reference $offset]
}
close $summary
puts [exec cat $report_dir/${stage}_summary.txt]
if {$markers > 0} {
  error "eco: $markers markers left, see $report_dir/5_3_eco_drc.rpt"
}
