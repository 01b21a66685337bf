set level $::env(LEVEL)  ;# rhc_lane, rhc_coarse or kalausi_rhc
set database $::env(DATABASE)  ;# placed or routed database with its chains stitched
set chain_report $::env(CHAINS)
set work [file normalize $::env(WORK)]
set time_limit [expr {[info exists ::env(TIME_LIMIT)] ? $::env(TIME_LIMIT) : 600}]
set script_dir [file dirname [file normalize [info script]]]
set repository [file dirname [file dirname $script_dir]]
set platform $::env(FLOW_HOME)/platforms/asap7

file delete -force $work
file mkdir $work
read_db $database

# The check's own test damages the design here with a script from tests/cases.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "scan flush: $database holds [$block getName], not $level"
}

# CHAINS FROM THE SCAN FLOW
set lengths {}
set inversions {}
set chain_file [open $chain_report]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) \S+ \S+ length (\d+) inversions (\d+)} $line -> index length inverted]} {
    dict set lengths $index $length
    dict set inversions $index [expr {$inverted % 2}]
  }
}
close $chain_file

set scan_ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
if {$scan_ports == 0} {
  error "scan flush: $level has no scan_in ports"
}

# MASTERS
# Cells without signal pins are left out of the netlist. Macros take the project's
# model where there is one and a stub otherwise.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
set stubs {}
set sources {}
dict for {name master} $masters {
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
  if {[llength $signals] == 0} {
    lappend physical $name
  } elseif {[$master isBlock]} {
    if {[file exists $repository/models/$name.sv]} {
      lappend sources $repository/models/$name.sv
    } else {
      lappend stubs $master
    }
  }
}
write_verilog -remove_cells $physical $work/netlist.v

# PARTITION STUBS
# A hardened partition is flushed at its own level. Here it is a stub that shifts each
# scan_in bit through DEPTH flops while test_mode and scan_en are 1, and every partition
# gets its own DEPTH, so that a chain wired to the wrong partition shows the wrong length.
proc write_stub {channel master} {
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$mterm getIoType]]
    if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
      dict set widths $name $index
    }
  }
  puts $channel "module [$master getName] ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width < 0 ? "" : "\[$width:0\] "}]
    puts $channel "  [dict get $directions $name] $range$name;"
  }
  if {[dict exists $widths scan_in]} {
    puts $channel "  parameter DEPTH = 1;"
    puts $channel "  genvar chain;"
    puts $channel "  for (chain = 0; chain <= [dict get $widths scan_in]; chain = chain + 1) begin : g_chain"
    puts $channel "    reg \[DEPTH:1\] bits;"
    puts $channel "    always @(posedge clk)"
    puts $channel "      bits <= (test_mode === 1'b1 && scan_en === 1'b1) ? {bits, scan_in\[chain\]} : {DEPTH{1'bx}};"
    puts $channel "    assign scan_out\[chain\] = bits\[DEPTH\];"
    puts $channel "  end"
  }
  puts $channel "endmodule\n"
}
set stub_file [open $work/stubs.v w]
foreach master $stubs {
  write_stub $stub_file $master
}
close $stub_file

# Top bits of each partition's chains (Kalausi-RHC interface, Scan chains). The stub
# of the nth partition in this list has a depth of n.
set partition_bits [dict create u_coarse 2 u_lane0 4 u_lane1 6 u_lane2 8 u_lane3 10]
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm scan_in\[0\]] ne "NULL"} {
    if {![dict exists $partition_bits [$inst getName]]} {
      error "scan flush: partition [$inst getName] has no place in the scan chain table"
    }
    lappend partitions [$inst getName]
  }
}
set depth_of {}
if {[llength $partitions] > 0} {
  set depth 0
  dict for {name first} $partition_bits {
    if {$name ni $partitions} {
      error "scan flush: no partition $name in $level"
    }
    dict set depth_of $name [incr depth]
    foreach index [list $first [expr {$first + 1}]] {
      dict set lengths $index $depth
      dict set inversions $index 0
    }
  }
}

# EXPECTED CHAINS
set longest 0
for {set index 0} {$index < $scan_ports} {incr index} {
  if {![dict exists $lengths $index]} {
    error "scan flush: scan_in\[$index\] of $level has no chain in $chain_report"
  }
  set longest [expr {max($longest, [dict get $lengths $index])}]
}
set header [open $work/chains.svh w]
puts $header "localparam int CHAINS = $scan_ports;"
puts $header "localparam int CYCLES = [expr {2 * $longest + 100}];"
puts $header "function automatic int chain_length(input int chain);"
puts $header "  case (chain)"
dict for {index length} $lengths {
  puts $header "    $index: chain_length = $length;"
}
puts $header "    default: chain_length = -1;"
puts $header "  endcase"
puts $header "endfunction"
puts $header "function automatic bit chain_inverts(input int chain);"
puts $header "  case (chain)"
dict for {index inverted} $inversions {
  puts $header "    $index: chain_inverts = $inverted;"
}
puts $header "    default: chain_inverts = 0;"
puts $header "  endcase"
puts $header "endfunction"
dict for {name depth} $depth_of {
  puts $header "defparam dut.$name.DEPTH = $depth;"
}
close $header
puts "scan flush: $level, $scan_ports chains, longest $longest, [llength $stubs] stubs"

# CELL MODELS
# Functions from the kit's Liberty at the typical corner, for all three threshold
# flavours. The kit's own Verilog covers RVT only.
set libraries {}
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_TT_nldm_*.lib*] {
      # The 250407 SIMPLE view is a partial reissue of the 211120 one
      if {[string match *250407* $file]} continue
      lappend libraries "read_liberty -ignore_miss_func $file"
    }
  }
}
if {[catch {exec yosys -q -p "[join $libraries {; }]; write_verilog -noattr $work/cells.v" >& $work/cells.log}]} {
  puts [exec tail -n 20 $work/cells.log]
  error "scan flush: no cell models"
}

# SIMULATION
if {[catch {exec iverilog -g2012 -DDESIGN=$level -I$work -o $work/flush.vvp \
    $script_dir/scan_flush_tb.sv $work/netlist.v $work/stubs.v $work/cells.v \
    $script_dir/ICGx1_ASAP7_75t_R.v $script_dir/ICGx3_ASAP7_75t_L.v {*}$sources >& $work/compile.log}]} {
  puts [exec tail -n 20 $work/compile.log]
  error "scan flush: compilation of $level failed"
}
set started [clock seconds]
if {[catch {exec timeout $time_limit vvp -n $work/flush.vvp >& $work/flush.log}]} {
  puts [exec tail -n 20 $work/flush.log]
  error "scan flush: simulation of $level failed or ran past $time_limit s"
}
puts [exec grep -E {^(chain|SCAN)} $work/flush.log]
puts "scan flush: simulated in [expr {[clock seconds] - $started}] s"
if {[catch {exec grep -q -x "SCAN FLUSH PASS" $work/flush.log}]} {
  error "scan flush: $level failed"
}
