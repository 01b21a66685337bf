set build_dir $::env(TOP_DIR)
read_db $build_dir/3_place.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_chains.tcl
read_sdc $::env(TOP_FUNC_SDC)

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_coarse}

# MACRO CLOCK PINS
# The tree builder puts the banks, the PHY and the partitions on one macro tree with
# the registers' clock gates, which clocked the banks well ahead of their registers and
# the partitions' registers well after them. Their clock pins are taken off the trees
# here and get drivers of their own once the register trees are built.
foreach partition $partitions {
  detach_clock_pin $partition clk
}
foreach bank $banks {
  detach_clock_pin $bank wclk
  detach_clock_pin $bank rclk
}
detach_clock_pin u_phy word_clk

# REGISTER TREES
# The trees use the default routing rule. With the builder's double spacing on the root
# nets, the phy_clk tree read 14 ps later after global routing.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -dont_use_dummy_load

# TEST CLOCK INPUTS
# In shift mode clk reaches the PHY and register domains through the B1 input of each
# test clock mux. The builder needs that path to find the trees behind the muxes, since
# the word clock starts at a black box pin, but it also balances each B1 input to the
# core registers as a sink of its own, and the tree behind the mux then clocked its
# domain some 800 ps after the core. Each B1 input is therefore cut from the clk tree
# here, with the delay buffers that drove it alone, and driven again further down.
set test_muxes {u_clocking.u_phy_clock_mux.u_mux u_clocking.u_reg_clock_mux.u_mux}
foreach mux_name $test_muxes {
  set net [detach_clock_pin $mux_name B1]
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# ROOT BUFFERS
# The builder put the phy_clk register tree's root buffer at the centre of its sinks,
# which fell on u_coarse, and legalization moved it 90 um north of the partition, away
# from the mux and the registers (278 um of root wire after global routing). Every
# buffer that a test clock mux drives is therefore put at the mux.
foreach mux_name $test_muxes {
  set mux [$block findInst $mux_name]
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $mux && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation {*}[$mux getLocation]
    }
  }
}

set_propagated_clock [all_clocks]

# BUILDER DELAYS
# The builder balances each gated tree against the others and the ungated registers
# with chains of delay buffers (delaybuf_*) ahead of their roots. They are taken out,
# since the ungated tree, which crosses the die with few registers, came out 60 ps late
# behind its chain, and the balancing below adds its own delay where it is short.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "clock: $removed delay buffers of the builder removed"

# LEAF PLACES
# The builder puts each buffer at a branch point of its tree. Legalization moves one
# that falls on a partition to the nearest row, which left a phy_clk leaf buffer 110 um
# north of u_coarse and its registers south of it, with 930 ps of clock slew after
# global routing. A leaf buffer that ends up more than 30 um from the centre of its
# registers is put at that centre.
detailed_placement
puts "clock: [centre_tree_buffers {clk phy_clk reg_clk} 30] leaf buffers moved to their registers"
detailed_placement

# CHANNEL ROUTES
# The builder runs a tree net straight across u_coarse where its buffers lie north and
# south of it, but the router takes such a net round the partition through a channel.
# clknet_1_1_0_clk ran 277 um for a 150 um box and took 95.5 ps at FF where this stage's
# estimate gave it 39.7 ps, so the reorder banks' data registers were clocked 62 ps later
# than the tree had been balanced and its hold repaired for (whole-12). Such a sink is
# driven through the nearer channel instead, by a chain that follows the router's path.
# Legalization moves the builder's buffers off the partition first, so this comes after it.
puts "clock: [channel_tree_nets {clk phy_clk reg_clk}] tree sinks driven round u_coarse"
detailed_placement

# LOCAL LEAVES
# The builder gives the few ungated registers of each clock a tree of their own, whose
# eight leaves each served registers up to 130 um apart. The two synchronizer stages at
# the end of one such leaf saw 232 ps of clock slew at the fast corner after routing.
# Registers on a leaf that spans more than 30 um are regrouped in 20 um squares, each
# with its own buffer.
set local_buffers [local_leaf_buffers {clk phy_clk reg_clk} 30 20]
puts "clock: $local_buffers local leaf buffers"
detailed_placement

# BALANCE
# Gated and ungated branches came out 130 ps apart at the slow corner, which took some
# 2,000 hold buffers. Early branches are delayed towards the rest of their clock in
# steps of one BUFx4 (about 15 ps at FF), twice, since a buffer's delay depends on its
# load and on where legalization puts it. The arrivals are read at FF, where hold is
# judged. A branch behind long wires speeds up less from SS to FF than one of delay
# buffers, so a tree balanced at SS kept 56 ps of skew at FF. Balanced at FF it kept
# 28 ps, and 114 ps at SS, where the setup repair that follows met every path
# (top-tree-6).
set balance_corner fast
set balance_step [dict get {slow 26 fast 15} $balance_corner]
foreach pass {1 2} {
  foreach clock_name {clk phy_clk reg_clk} {
    puts "clock: $clock_name balanced with [balance_register_tree $clock_name $balance_step $balance_corner] delay buffers"
  }
  detailed_placement
}

estimate_parasitics -placement
set clk_latency [register_latency_ps clk]
set phy_latency [register_latency_ps phy_clk]
puts [format "clock: register trees, clk %.1f ps, phy_clk %.1f ps" $clk_latency $phy_latency]

# MACRO CLOCK DRIVERS
# clk chains start at the port, phy_clk chains at the test clock mux, and each bank
# pair shares one chain because its two clock pins face the same gap. The bank write
# chains run down the east channel first, so that they do not cross u_coarse on M7.
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set port_box [[lindex [$clk_port getBPins] 0] getBBox]
set clk_source [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$port_box yMin]]
# The mux is an AO22x1, too weak for more loads, so the phy_clk chains start at the
# tree's root buffer behind it.
set phy_mux [$block findInst u_clocking.u_phy_clock_mux.u_mux]
foreach iterm [[[$phy_mux findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set phy_root [$iterm getInst]
  }
}
set phy_net [[$phy_root findITerm Y] getNet]
set phy_source [$phy_root getLocation]

set register_root_loads [$clk_net getITerms]
set trunk_net $clk_net
set trunk_xy $clk_source
set chains {}
foreach partition $partitions {
  dict set chains $partition [build_clock_chain clk_$partition $clk_net $clk_source \
    [list [[$block findInst $partition] findITerm clk]] 80 1]
}
foreach pair {0 1} {
  set pair_banks [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  dict set chains write$pair [build_clock_chain clk_bank_write$pair $clk_net $clk_source \
    [lmap bank $pair_banks {[$block findInst $bank] findITerm wclk}] 80 1 1]
  dict set chains read$pair [build_clock_chain phy_clk_bank_read$pair $phy_net $phy_source \
    [lmap bank $pair_banks {[$block findInst $bank] findITerm rclk}] 40]
}
dict set chains phy [build_clock_chain phy_clk_word_clk $phy_net $phy_source \
  [list [[$block findInst u_phy] findITerm word_clk]] 40]
# Stages that land on a block move to the nearest rows, so the chains are legalized
# before they are measured.
detailed_placement

# TARGETS
# A partition's registers are balanced with the top's when its clock pin is reached
# the mean insertion delay of its view ahead of the top's registers. Views written before a
# partition has its tree carry the unbuffered clock net as that delay (836 ps in the
# lane, 8.4 ns in the coarse partition), so a view over half the period is taken as
# unbuilt, driven as early as the chain allows and reported.
set half_period 470
set insertion {}
set fast_insertion {}
foreach partition $partitions {
  set master [[[$block findInst $partition] getMaster] getName]
  set view [lsearch -inline -glob $::env(TOP_BLOCK_LIBS) */${master}_slow.lib]
  dict set insertion $partition [view_insertion_ps $view]
  set view [lsearch -inline -glob $::env(TOP_BLOCK_FAST_LIBS) */${master}_fast.lib]
  dict set fast_insertion $partition [view_insertion_ps $view]
}

# The partitions' registers are set later than the top's, at FF, where hold is judged.
# In whole-17 their chains were padded at SS and the lanes came out 8 ps before the top's
# registers at FF, since the chains' BUFx12 stages speed up more from SS to FF than the
# register tree does. Before hold repair, 593 lane outputs into the edge pipes and the
# reorder banks' data registers had less than 60 ps of hold at FF (worst -31.9 ps),
# while no top output into a partition had less than 54 ps and no lane output less than
# 120 ps of setup at SS. A lag of 30 ps at FF leaves the partition inputs over 20 ps.
set partition_lag 30

# The banks need 55 ps of hold (50 ps and the 10% derate of their typical-only view)
# and the PHY 25 ps, so their clock pins are reached 60 ps ahead of their registers.
# Hold is repaired only here, with placement parasitics, and the 250 um write chains
# came out 80 ps slower after global routing, so they lead by 150 ps. Setup into the
# banks and the PHY has over 300 ps to spare even then.
set macro_lead 60
set write_lead 150
proc pin_of {key} {
  return [dict get {
    u_lane0 u_lane0/clk u_lane1 u_lane1/clk u_lane2 u_lane2/clk u_lane3 u_lane3/clk
    u_coarse u_coarse/clk phy u_phy/word_clk
  } $key]
}
set bank_pin(write0) [lindex $banks 0]/wclk
set bank_pin(write1) [lindex $banks 2]/wclk
set bank_pin(read0) [lindex $banks 0]/rclk
set bank_pin(read1) [lindex $banks 2]/rclk

# REGISTER TREE DELAY
# Where a chain cannot reach its pin as early as the target, the clk register tree is
# delayed behind the port by the largest shortfall.
set shortfall 0.0
foreach key [concat $partitions {write0 write1}] {
  if {[string match u_* $key]} {
    if {[dict get $insertion $key] > $half_period} continue
    set pin [pin_of $key]
    set target [expr {$clk_latency - [dict get $insertion $key]}]
  } else {
    set pin $bank_pin($key)
    set target [expr {$clk_latency - $write_lead}]
  }
  set shortfall [expr {max($shortfall, [clock_arrival_ps $pin clk] - $target)}]
}
if {$shortfall > 8} {
  set root_loads {}
  foreach iterm $register_root_loads {
    if {[$iterm getNet] eq $clk_net} {
      lappend root_loads $iterm
    }
  }
  set delayed_net [odb::dbNet_create $block clk_tree_delay_net]
  $delayed_net setSigType CLOCK
  set root_buffer [new_buffer BUFx4_ASAP7_75t_L clk_tree_delay_pad0 \
    {*}[[[lindex $root_loads 0] getInst] getLocation]]
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $delayed_net
  }
  [$root_buffer findITerm A] connect $clk_net
  [$root_buffer findITerm Y] connect $delayed_net
  set root_chain [list clk_tree_delay $root_buffer 0]
  set trunk_net $delayed_net
  set trunk_xy [$root_buffer getLocation]
  set wanted [expr {$clk_latency + $shortfall}]
  while {[register_latency_ps clk] < $wanted - 8 && [lindex $root_chain 2] < 24} {
    pad_clock_chain root_chain
  }
  set clk_latency [register_latency_ps clk]
  puts [format "clock: clk register tree delayed by %d buffers to %.1f ps" \
    [expr {[lindex $root_chain 2] + 1}] $clk_latency]
}

# CHAIN DELAYS
set clk_fast_latency [register_latency_ps clk fast]
foreach key [dict keys $chains] {
  set chain [dict get $chains $key]
  if {[string match u_* $key]} {
    if {[dict get $insertion $key] > $half_period} {
      pad_to_target chain [pin_of $key] clk [expr {$clk_latency - [dict get $insertion $key]}]
      continue
    }
    set target [expr {$clk_fast_latency - [dict get $fast_insertion $key] + $partition_lag}]
    pad_to_target chain [pin_of $key] clk $target fast 8
  } elseif {[string match write* $key]} {
    pad_to_target chain $bank_pin($key) clk [expr {$clk_latency - $write_lead}]
  } elseif {[string match read* $key]} {
    pad_to_target chain $bank_pin($key) phy_clk [expr {$phy_latency - $macro_lead}]
  } else {
    pad_to_target chain [pin_of $key] phy_clk [expr {$phy_latency - $macro_lead}]
  }
}

# TEST CLOCK DRIVERS
# Each mux's B1 input gets a chain from the trunk of the clk register tree, which the
# core registers share, and the chain is padded until the registers behind the mux are
# clocked with the core registers in shift mode. Shift mode runs at 100 MHz, so only its
# hold counts, and the pads are set at FF. Set at SS in whole-17, the registers behind
# both muxes came out 14 to 16 ps before the core at FF. The trunk
# lies above u_coarse and both muxes below it, so each chain runs down the channel
# between u_coarse and the lanes on the side of its mux. Across u_lane0, a stage was
# more than 100 rows from a free row and could not be legalized.
set coarse_box [[$block findInst u_coarse] getBBox]
set west_channel [expr {([[[$block findInst u_lane0] getBBox] xMax] + [$coarse_box xMin]) / 2}]
set east_channel [expr {([$coarse_box xMax] + [[[$block findInst u_lane3] getBBox] xMin]) / 2}]
foreach {mux_name clock_name} {u_clocking.u_phy_clock_mux.u_mux phy_clk u_clocking.u_reg_clock_mux.u_mux reg_clk} {
  set mux_x [lindex [[$block findInst $mux_name] getLocation] 0]
  set channel [expr {abs($mux_x - $west_channel) < abs($mux_x - $east_channel) ? $west_channel : $east_channel}]
  set chain [build_clock_chain ${clock_name}_test $trunk_net $trunk_xy \
    [list [[$block findInst $mux_name] findITerm B1]] 80 1 0 $channel]
  detailed_placement
  estimate_parasitics -placement
  set offset [shift_offset_ps $mux_name $clock_name]
  # A chain that is late from the trunk starts further up the delay line instead.
  set taps [lrange [trunk_taps $trunk_net $clk_net] 1 end]
  while {[dict get $offset fast] > 8 && [llength $taps] > 0} {
    set input [[lindex $chain 1] findITerm A]
    $input disconnect
    $input connect [lindex $taps 0]
    set taps [lrange $taps 1 end]
    estimate_parasitics -placement
    set offset [shift_offset_ps $mux_name $clock_name]
  }
  while {[dict get $offset fast] < -8 && [lindex $chain 2] < 24} {
    pad_clock_chain chain
    detailed_placement
    estimate_parasitics -placement
    set offset [shift_offset_ps $mux_name $clock_name]
  }
  puts [format "clock: %-16s %2d delay buffers, shift mode %s registers %+.1f ps (slow), %+.1f ps (fast) from the core" \
    [lindex $chain 0] [lindex $chain 2] $clock_name [dict get $offset slow] [dict get $offset fast]]
}
detailed_placement

# SCAN ORDER
# A link across the die hangs a long wire on a functional net, which the placement's
# electrical repair never saw and the ECO's repeaters, made for nets of two pins, cannot
# take. In whole-15 two such links (165 um and 141 um from an SDFHx4) came out at 660 and
# 470 ps of slew at sign-off, against 320. A link longer than 50 um therefore gets a
# buffer of its own.
set scan_order_buffer_span 50
source flow/common/scan_order.tcl

# SPARE FLOPS
# The tree stage moves every clock pin onto the leaves, which it may not do on a
# dont_touch cell, so the spare flops are marked only once the trees are done.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, so the constraints
# are read again now that the trees are built. scan_en stays free, as in placement, so
# that the scan links get their hold repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
# Hold repair stops at its buffer limit (RSZ-0060) when a partition's view has no tree
# yet. The stage then goes on, and its report shows what is left.
if {[catch {repair_timing -hold -hold_margin 15} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/4_cts.odb

set stage 4_cts
source [file dirname [info script]]/stage_report.tcl
