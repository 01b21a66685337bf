# SCAN FLOP SWAP
# The kit's scan flop has two more pins than DFFHQN, so swapMaster refuses it. Each
# flop is rebuilt under its own name on the same nets instead, with SE on scan_en and
# SI left open until the chains are stitched after placement.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive tag]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$tag]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$plain > 0} {
  error "scan swap: $plain flops have no scan equivalent"
}
