set root [file normalize [lindex $argv 0]]  ;# the checkout, or a patched copy of it
set work [file normalize [lindex $argv 1]]
set time_limit 300
set script_dir [file dirname [file normalize [info script]]]

file delete -force $work
file mkdir $work

# SOURCES
set rtl [list $root/rtl/common/rhc_pkg.sv]
foreach file [lsort [glob $root/rtl/common/*.sv $root/rtl/lane/*.sv $root/rtl/coarse/*.sv $root/rtl/top/*.sv]] {
  if {[file tail $file] ni {rhc_pkg.sv tx_phy_stub.sv}} {
    lappend rtl $file
  }
}
set models [lsort [glob $root/models/*.sv]]
set cells [list $script_dir/kit_cells.v [file dirname $script_dir]/scan_flush/ICGx1_ASAP7_75t_R.v]
set phy $script_dir/tx_phy.sv
set black_boxes {}
foreach file [concat $models $cells [list $phy]] {
  set channel [open $file]
  foreach {-> name} [regexp -all -inline -line {^module\s+(\w+)} [read $channel]] {
    lappend black_boxes --blackboxed-module $name
  }
  close $channel
}

# ELABORATION
# Icarus takes neither the RTL's selects on packed arrays nor its automatic
# declarations, so yosys-slang elaborates the RTL flat first. Processes are kept, so
# that if and case keep their four-state meaning, and the macros and the PHY stay
# black boxes to be simulated from their own models. write_verilog has no expression
# for the bit-wise and indexed muxes, so those are mapped to gates.
if {[catch {exec yosys -q -m slang -p "read_slang --no-proc $black_boxes --top kalausi_rhc [concat $rtl $models $cells $phy]; \
    bmuxmap; demuxmap; bwmuxmap; write_verilog -noattr $work/kalausi_rhc_flat.v" >& $work/elaborate.log}]} {
  puts [exec tail -n 20 $work/elaborate.log]
  error "reset xcheck: elaboration failed"
}

# SIMULATION
if {[catch {exec iverilog -g2012 -s reset_xcheck_tb -o $work/xcheck.vvp $script_dir/reset_xcheck_tb.sv \
    $work/kalausi_rhc_flat.v {*}$models {*}$cells $phy >& $work/compile.log}]} {
  puts [exec tail -n 20 $work/compile.log]
  error "reset xcheck: compilation failed"
}
if {[catch {exec timeout $time_limit vvp -n $work/xcheck.vvp >& $work/xcheck.log}]} {
  puts [exec tail -n 20 $work/xcheck.log]
  error "reset xcheck: simulation failed or ran past $time_limit s"
}
puts [exec grep -E {^(PASS|FAIL|RESET|dose_ready)} $work/xcheck.log]
if {[catch {exec grep -q -x "RESET XCHECK PASS" $work/xcheck.log}]} {
  error "reset xcheck: failed"
}
