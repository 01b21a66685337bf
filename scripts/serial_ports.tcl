set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(DATABASE)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phy [$block findInst u_phy]
if {$phy eq "NULL"} {
  puts "serial ports: FAIL, no u_phy in $::env(DATABASE)"
  exit 1
}

# PORTS ON THE PHY'S PINS
# Each serial port and the reference clock must join its PHY pin by its own shape alone,
# since neither carries a wire: the port's pin shape lies on the PHY pin's shape, on the
# same layer.
set checked 0
set failed 0
set lines {}
foreach pin_name [lsort [lmap mterm [[$phy getMaster] getMTerms] {$mterm getName}]] {
  if {![string match tx_serial* $pin_name] && $pin_name ne "phy_refclk"} continue
  incr checked
  set iterm [$phy findITerm $pin_name]
  set net [$iterm getNet]
  set port [$block findBTerm $pin_name]
  set problem ""
  if {$port eq "NULL"} {
    set problem "no port of that name"
  } elseif {$net eq "NULL" || [$port getNet] ne $net} {
    set problem "port and PHY pin are on different nets"
  } elseif {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
    set problem "net [$net getName] has other pins"
  } else {
    set phy_layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend phy_layers [[$box getTechLayer] getName]
      }
    }
    set pin_box [$iterm getBBox]
    set joined 0
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $phy_layers && [$box xMin] >= [$pin_box xMin] && [$box xMax] <= [$pin_box xMax]
            && [$box yMin] >= [$pin_box yMin] && [$box yMax] <= [$pin_box yMax]} {
          set joined 1
        }
      }
    }
    if {!$joined} {
      set problem "the port's shape does not lie on the PHY pin"
    }
  }
  if {$problem eq ""} {
    lappend lines "serial ports: $pin_name joins u_phy/$pin_name ok"
  } else {
    lappend lines "serial ports: $pin_name FAIL, $problem"
    incr failed
  }
}

# RESULT
if {$checked == 0} {
  lappend lines "serial ports: FAIL, u_phy has no serial-side pins"
  incr failed
} else {
  lappend lines [format "serial ports: %d of %d ports on their PHY pins %s" [expr {$checked - $failed}] \
    $checked [expr {$failed ? "FAIL" : "PASS"}]]
}
set report [open $report_dir/serial_ports.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit [expr {$failed ? 1 : 0}]
