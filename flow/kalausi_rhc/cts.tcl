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

# ROOT BUFFERS
# The builder put the phy_clk register tree's root buffer at the centre of its sinks,
# which fell on u_coarse, and legalization moved it 90 um north of the partition, away
# from the mux and the registers (278 um of root wire after global routing). Every
# buffer that a test clock mux drives is therefore put at the mux.
foreach mux_name {u_clocking.u_phy_clock_mux.u_mux u_clocking.u_reg_clock_mux.u_mux} {
  set mux [$block findInst $mux_name]
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $mux && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation {*}[$mux getLocation]
    }
  }
}

set_propagated_clock [all_clocks]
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

# TARGETS
# A partition's registers are balanced with the top's when its clock pin is reached
# its own view's insertion delay ahead of the top's registers. Views written before a
# partition has its tree carry the unbuffered clock net as that delay (836 ps in the
# lane, 8.4 ns in the coarse partition), so a view over half the period is taken as
# unbuilt, driven as early as the chain allows and reported.
set half_period 470
set insertion {}
foreach partition $partitions {
  set master [[[$block findInst $partition] getMaster] getName]
  set view [lsearch -inline -glob $::env(TOP_BLOCK_LIBS) */${master}_slow.lib]
  dict set insertion $partition [view_insertion_ps $view]
}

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
  set wanted [expr {$clk_latency + $shortfall}]
  while {[register_latency_ps clk] < $wanted - 8 && [lindex $root_chain 2] < 24} {
    pad_clock_chain root_chain
  }
  set clk_latency [register_latency_ps clk]
  puts [format "clock: clk register tree delayed by %d buffers to %.1f ps" \
    [expr {[lindex $root_chain 2] + 1}] $clk_latency]
}

# CHAIN DELAYS
foreach key [dict keys $chains] {
  set chain [dict get $chains $key]
  if {[string match u_* $key]} {
    set target [expr {$clk_latency - [dict get $insertion $key]}]
    pad_to_target chain [pin_of $key] clk $target
  } elseif {[string match write* $key]} {
    pad_to_target chain $bank_pin($key) clk [expr {$clk_latency - $write_lead}]
  } elseif {[string match read* $key]} {
    pad_to_target chain $bank_pin($key) phy_clk [expr {$phy_latency - $macro_lead}]
  } else {
    pad_to_target chain [pin_of $key] phy_clk [expr {$phy_latency - $macro_lead}]
  }
}
detailed_placement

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
