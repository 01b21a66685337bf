set build_dir $::env(TOP_DIR)
read_db $build_dir/5_3_eco.odb

# FILL
# Plain fillers only, since decaps placed after routing can break spacing to the wires.
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build_dir/6_1_fill.odb
file copy -force $build_dir/6_1_fill.odb $build_dir/6_final.odb

# VIEWS
# The DEF feeds the GDS stream, and the netlist, without taps or fill, feeds flat timing.
write_def $build_dir/6_final.def
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match TAPCELL* $master_name] || [string match FILLER* $master_name]} {
    lappend physical_only $master_name
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/6_final.v

# LAYOUT PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $build_dir/6_final.png
