set build_dir $::env(TOP_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $::env(TOP_BLOCK_LEFS) {
  read_lef $lef
}

# NETLIST
read_verilog $build_dir/1_synth.v
link_design kalausi_rhc

# CELL COUNT
# Partitions, the PHY and the reorder banks are counted apart from the top's own cells.
set block [ord::get_db_block]
set cells 0
set flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts "macro [$inst getName] [$master getName]"
    continue
  }
  incr cells
  if {[string match *DFF* [$master getName]]} {
    incr flops
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "top cells %d, flops %d, cell area %.1f um2" $cells $flops $cell_area]

write_db $build_dir/1_synth.odb
