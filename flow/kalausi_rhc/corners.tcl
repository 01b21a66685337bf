# Liberty and RC for the slow and fast corners, from the clock tree on
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners slow fast

foreach {corner corner_tag block_libs} [list \
    slow SS $::env(TOP_BLOCK_LIBS) \
    fast FF $::env(TOP_BLOCK_FAST_LIBS)] {
  foreach tag {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner_tag}_nldm_*.lib*] {
        # The 250407 SIMPLE view is a partial reissue of the 211120 one
        if {[string match *250407* $file]} continue
        read_liberty -corner $corner $file
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach lib $block_libs {
    read_liberty -corner $corner $lib
  }
}

source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the power analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform's clock wire estimate is 51 ohm/um, but the trees run on M5 (19)
set_wire_rc -clock -layer M5

set_dont_use $::env(TOP_DONT_USE)
