# Liberty and RC for the slow and fast corners, from the clock tree on
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners slow fast

# The kit's clock gates condition their falling arc on the enables, so that a gate held
# open by its test enable passes no rising edge in OpenSTA and its registers go untimed
# in shift mode. A copy without that condition is read, as sign-off reads it.
proc mended_liberty {file folder} {
  set text [exec zcat -f $file]
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    return $file
  }
  file mkdir $folder
  set copy $folder/[regsub {\.gz$} [file tail $file] {}]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

foreach {corner corner_tag block_libs} [list \
    slow SS $::env(TOP_BLOCK_LIBS) \
    fast FF $::env(TOP_BLOCK_FAST_LIBS)] {
  foreach tag {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner_tag}_nldm_*.lib*] {
        # The 250407 SIMPLE view is a partial reissue of the 211120 one
        if {[string match *250407* $file]} continue
        if {$group eq "SEQ"} {
          set file [mended_liberty $file $::env(TOP_DIR)/liberty]
        }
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

set_dont_use $::env(TOP_LAYOUT_DONT_USE)
