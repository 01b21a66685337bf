# Liberty and RC for timing at the slow corner
set platform $::env(FLOW_HOME)/platforms/asap7

source $platform/liberty_suppressions.tcl
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib*] {
      # The 250407 SIMPLE view is a partial reissue of the 211120 one
      if {[string match *250407* $file]} continue
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
foreach lib $::env(TOP_BLOCK_LIBS) {
  read_liberty $lib
}

source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the power analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(TOP_LAYOUT_DONT_USE)
