set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $common_dir/kit.tcl
read_db $build_dir/$::env(ROUTED_ODB)

# FILL
# Plain fillers only, in each threshold flavour, since a gap takes the implant of its
# neighbours. Decap cells placed after routing can break spacing to the M1 wires, and
# every row must be filled for the deck.
set fillers {}
foreach tag $threshold_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement
global_connect

# The database and the DEF are written before any extraction, which drops the router's
# patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
