read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# netlists
write_verilog -remove_cells $::env(VIEWS_PHYSICAL_CELLS) $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)

# ports, bond pads and special nets, for the read-back checks
proc microns {box} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units)} }]
}

set report [open $::env(VIEWS_PORTS) w]
puts $report "die [microns [$block getDieArea]]"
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
  puts $report "pad [$net getName] [microns $box]"
}
puts $report "instances [llength [$block getInsts]] [expr {[llength [$block getInsts]] - $physical}]"
close $report

# abstract
# The supply pins keep their bond pads alone, on the pads' top layer, so that
# the core's rings and stripes fall into the obstruction with the rest. The
# database is changed in this session only and never written.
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
