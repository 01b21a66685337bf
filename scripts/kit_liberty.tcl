# LIBERTY
# One corner per session. The macros and partitions come as the listed views.
set corner_tag [dict get {slow SS fast FF} $corner]
# sta alone has no message filter
if {[info commands suppress_message] ne ""} {
  source $platform/liberty_suppressions.tcl
}
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner_tag}_nldm_*.lib*] {
      # The 250407 SIMPLE view is a partial reissue of the 211120 one
      if {[string match *250407* $file]} continue
      read_liberty $file
    }
  }
}

# The kit's clock gates put a condition on their CLK to GCLK fall arc. Once test_mode holds
# SE high, OpenSTA takes the unconditioned rise arc as the default and drops it, so gated
# registers see no rising edge in shift mode. A run-time copy leaves the condition out, as
# the sign-off command's own copy does.
file mkdir $report_dir/liberty
foreach tag {L R SL} {
  set file [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${corner_tag}_nldm_*.lib]
  set source [open $file]
  set lines {}
  set in_gate_output 0
  set in_timing 0
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*(pin|cell)\s*\(} $line]} {
      set in_gate_output [regexp {pin\s*\(\s*GCLK\s*\)} $line]
    }
    if {[regexp {^\s*(timing|internal_power)\s*\(} $line -> group]} {
      set in_timing [expr {$group eq "timing"}]
    }
    if {!($in_gate_output && $in_timing && [regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $line])} {
      lappend lines $line
    }
  }
  close $source
  # Sessions of other levels may write the same copy at the same time.
  set copy_name $report_dir/liberty/[file tail $file]
  set copy [open $copy_name.[pid] w]
  puts -nonewline $copy [join $lines \n]
  close $copy
  file rename -force $copy_name.[pid] $copy_name
  read_liberty $copy_name
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
