# CORNERS
# Both corners are loaded for timing repair, so that setup is repaired at SS and hold
# at FF in one pass.
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists corners]} {
  set corners {slow fast}
}
set threshold_tags {L R SL}

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $threshold_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}

# LIBERTY
define_corners {*}$corners
source $platform/liberty_suppressions.tcl
foreach corner $corners {
  set corner_tag [dict get {slow SS fast FF typical TT} $corner]
  foreach tag $threshold_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner_tag}_nldm_*.lib*] {
        if {[string match *250407* $file]} continue
        read_liberty -corner $corner $file
      }
    }
  }
  # The banks have one view for every corner. OpenSTA keeps only the first library of a
  # name, so each corner reads a run-time copy under its own library name.
  file mkdir $::env(BUILD_DIR)/corners
  foreach macro $::env(MACRO_NAMES) {
    set source [open $platform/lib/NLDM/$macro.lib]
    set text [read $source]
    close $source
    set copy_name $::env(BUILD_DIR)/corners/${macro}_$corner.lib
    set copy [open $copy_name w]
    puts -nonewline $copy [regsub {library\s*\(\s*\w+\s*\)} $text "library(${macro}_$corner)"]
    close $copy
    read_liberty -corner $corner $copy_name
  }
}

set_thread_count $::env(NUM_CORES)

# Worst slack and total negative slack at each corner, in ps
proc report_corner_slack {label} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set setup_total [sta::total_negative_slack_scene_cmd $scene max]
    set hold_total [sta::total_negative_slack_scene_cmd $scene min]
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $name \
      [expr {$setup * 1e12}] [expr {$setup_total * 1e12}] [expr {$hold * 1e12}] [expr {$hold_total * 1e12}]]
  }
}
