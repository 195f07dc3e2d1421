read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# netlists
write_verilog -remove_cells $::env(VIEWS_PHYSICAL_CELLS) $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)

# ports, bond pads and special nets, for the read-back checks
set report [open $::env(VIEWS_PORTS) w]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $report "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}]\
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach bterm [$block getBTerms] {
  puts $report "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$bterm getNet] getName]"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    puts $report "special [$net getName] [$net getSigType]"
  }
}
set pads {}
set physical 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(VIEWS_PHYSICAL_CELLS) {
    if {[string match $pattern $master]} {
      incr physical
      break
    }
  }
  if {$master ne $::env(VIEWS_BOND_PAD)} {
    continue
  }
  set box [$inst getBBox]
  set net [[lindex [$inst getITerms] 0] getNet]
  lappend pads [$net getName] $box
  puts $report "pad [$net getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]\
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
puts $report "instances [llength [$block getInsts]] [expr {[llength [$block getInsts]] - $physical}]"
close $report

# abstract
# The supply pins take their bond pads alone, on the pads' top layer, so that
# the core's rings and stripes go into the obstruction with the rest. The
# database is not written.
set pad_layer ""
foreach mterm [[[ord::get_db] findMaster $::env(VIEWS_BOND_PAD)] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$pad_layer eq "" || [$layer getRoutingLevel] > [$pad_layer getRoutingLevel]} {
        set pad_layer $layer
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach {net box} $pads {
    if {$net eq [[$bterm getNet] getName]} {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $pad_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
