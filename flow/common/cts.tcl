set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $common_dir/corners.tcl
read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATES
# The wrapper instantiates ICGx1 RVT. Each gate becomes an ICGx3 LVT ahead of the tree,
# so that the gated branches scale across corners like the LVT buffers of the ungated
# ones, and the gate drives its subtree's first buffer with a sharper edge.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}

# CLOCK WIRES
# The tree is routed on M4 to M6. The platform estimates every clock wire at 51 ohm/um,
# against 19 on M5, which would make the builder stack buffers for no reason.
set_wire_rc -clock -layer M5

# BANK CLOCK PINS
# The builder would put the banks on a macro tree of their own, clocked well before
# the registers. Their clock pins leave the net here and are hung on the register
# tree once it is built.
set bank_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set root [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$root getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend bank_pins [list $iterm $root]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $bank_pins] bank clock pins taken off the root"

# TREE
# BUFx12 at the root and the branches. The leaves choose between BUFx4 and BUFx12,
# which keeps the flop clock pins under 60 ps at TT.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none

# HANG THE BANKS
# The builder balances the ungated registers against the gated trees with delay
# buffers, so the clock gate pins arrive anywhere from about 170 to 300 ps. Each bank
# is fed from the gate pin net that scores best on arrival plus 1 ps per um from the
# bank, through one BUFx6f. That clocks the banks ahead of the registers on purpose,
# because the bank read paths into the window terms are the critical paths while the
# bank inputs have over 200 ps to spare, and an early bank clock also eases the
# banks' 50 ps hold.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lappend gates [list $inst $arrival]
  }
}
set stand_in [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set created 0
foreach entry $bank_pins {
  lassign $entry iterm root
  set bank [$iterm getInst]
  set net_name "[$bank getName]_clock"
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set pin_box [$iterm getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    set nearest ""
    set best 1e18
    foreach gate $gates {
      lassign $gate inst arrival
      lassign [$inst getLocation] x y
      set score [expr {$arrival + (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$score < $best} {
        set best $score
        set nearest $inst
      }
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $stand_in "[$bank getName]_clock_buffer"]
    [$buffer findITerm A] connect [[$nearest findITerm CLK] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr created
    puts "cts: [$bank getName] hangs beside [$nearest getName]"
  }
  $iterm connect $net
}
puts "cts: $created bank clock buffers"
global_connect
detailed_placement

# PORT REGISTER SUBTREE
# The builder delays the ungated registers, most of them port registers, to the gated
# registers' mean arrival, from which the port budgets count. With the derates, a port
# register clocked at the mean needs more hold delay at FF than its setup budget at SS
# leaves room for. Delay buffers are therefore taken off the root of the ungated subtree
# until its registers clock 30 ps ahead of the mean at FF. Sign-off holds every port
# register within 47.1 ps of the mean at each corner, and the subtree's own spread counts
# against that, so a buffer stays where its removal would put a port register more than
# 44 ps from the mean at either corner. On lane-final-4 this estimate, made on placement
# parasitics, read 98.8 ps where sign-off read 89.5.
proc subtree_sinks {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[subtree_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend found [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}

proc port_registers {} {
  set inputs [delete_from_list [all_inputs -no_clocks] [get_ports {test_mode scan_en}]]
  set names {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq [sta::top_instance]} continue
    dict set names [get_full_name $inst] 1
  }
  return $names
}

proc clock_at {pin_name} {
  return [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise] clk]
}

# Offset of the ungated sinks from the mean at FF, and the worst port register's distance
# from the mean at any corner once the ungated sinks move earlier by shift (per corner).
proc subtree_offsets {ungated ports shift} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sums {}
  set count 0
  set chosen 0.0
  set chosen_count 0
  set moved {}
  dict for {pin corners} $latencies {
    set name [sta::get_full_name $pin]
    set is_ungated [expr {$name in $ungated}]
    dict for {corner time} $corners {
      if {$is_ungated} {
        set time [expr {$time - [dict get $shift $corner]}]
      }
      dict set moved $pin $corner $time
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
    incr count
    if {$is_ungated} {
      set chosen [expr {$chosen + [dict get $moved $pin fast]}]
      incr chosen_count
    }
  }
  set worst 0.0
  dict for {pin corners} $moved {
    if {![dict exists $ports [file dirname [sta::get_full_name $pin]]]} continue
    dict for {corner time} $corners {
      set worst [expr {max($worst, abs($time - [dict get $sums $corner] / $count))}]
    }
  }
  set offset [expr {$chosen / $chosen_count - [dict get $sums fast] / $count}]
  return [list [expr {$offset * 1e12}] [expr {$worst * 1e12}]]
}

set ungated_root [$block findInst clkbuf_regs_0_clk]
if {$ungated_root ne "NULL"} {
  set ungated_sinks [subtree_sinks [[$ungated_root findITerm Y] getNet]]
  set ports [port_registers]
  set no_shift {slow 0.0 fast 0.0}
  lassign [subtree_offsets $ungated_sinks $ports $no_shift] offset worst
  puts [format "cts: %d ungated sinks at %+.1f ps from the mean at FF, port registers within %.1f ps" \
    [llength $ungated_sinks] $offset $worst]
  while {$offset > -30.0} {
    set input_net [[$ungated_root findITerm A] getNet]
    set driver [[$input_net getFirstOutput] getInst]
    if {![string match delaybuf_* [$driver getName]] || [llength [$input_net getITerms]] != 2} break
    set before [clock_at [$driver getName]/A]
    set after [clock_at [$ungated_root getName]/A]
    set shift [dict map {corner time} $after {expr {$time - [dict get $before $corner]}}]
    lassign [subtree_offsets $ungated_sinks $ports $shift] next_offset next_worst
    if {$next_worst > 44.0} {
      puts [format "cts: %s kept, its removal would put a port register %.1f ps from the mean" \
        [$driver getName] $next_worst]
      break
    }
    set removed [$driver getName]
    set upstream [[$driver findITerm A] getNet]
    [$ungated_root findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $input_net
    [$ungated_root findITerm A] connect $upstream
    estimate_parasitics -placement
    lassign [subtree_offsets $ungated_sinks $ports $no_shift] offset worst
    puts [format "cts: %s removed, ungated sinks at %+.1f ps, port registers within %.1f ps" \
      $removed $offset $worst]
  }
}

source $common_dir/scan_order.tcl

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean arrival, which exists only now.
# scan_en and test_mode are left free during repair, so that the shift paths between
# scan flops also get hold repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_corner_slack tree

# SPARE FLOPS
# The tree stage moves every clock pin onto the leaves, which it may not do on a
# dont_touch cell, so the spare flops are marked only once the trees are done.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# TIMING REPAIR
# Hold is repaired to 15 ps at FF, because the partition loses 4 to 6 ps of hold in
# flat timing across the levels.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
estimate_parasitics -placement
report_corner_slack repair

# CLOCK REPORT
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout

write_db $build_dir/4_cts.odb
