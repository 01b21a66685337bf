# CORNER
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists corner]} {
  set corner slow
}
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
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
source $platform/liberty_suppressions.tcl
foreach tag $threshold_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner_tag}_nldm_*.lib*] {
      # The 250407 SIMPLE view is a partial reissue of the 211120 one
      if {[string match *250407* $file]} continue
      read_liberty $file
    }
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

set_thread_count $::env(NUM_CORES)
