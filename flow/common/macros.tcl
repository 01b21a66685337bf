# Instances of one macro master, ordered by the first index in their names
proc banks_by_index {master_name} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {\[(\d+)\]} $name -> index] && ![regexp {(\d+)} $name -> index]} {
      error "macro [$inst getName] has no bank index in its name"
    }
    lappend banks [list $index [$inst getName]]
  }
  return [lmap bank [lsort -integer -index 0 $banks] {lindex $bank 1}]
}

# Macro origins on a multiple of the M4 pitch put the SRAM pins on M4 tracks, which
# place_macro would otherwise do by rounding, possibly past the core edge.
proc track_floor {value} {
  return [expr {0.048 * floor($value / 0.048 + 1e-6)}]
}
proc track_ceil {value} {
  return [expr {0.048 * ceil($value / 0.048 - 1e-6)}]
}
