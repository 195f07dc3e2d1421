read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# netlists
write_verilog -remove_cells $::env(VIEWS_PHYSICAL_CELLS) $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)

# parasitics
# The kit's rules give nominal capacitance. The slow and fast files carry the
# same values under a C_UNIT scaled to the corner, as sign-off's RC corners do.
proc scale_spef {source target scale} {
  set input [open $source]
  set output [open $target w]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      puts $output "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $output $line
  }
  if {!$found} {
    utl::error FLW 971 "$source has no C_UNIT line of 1 PF"
  }
  fcopy $input $output
  close $input
  close $output
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES) -max_res 50 -coupling_threshold 0.1
set nominal $::env(VIEWS_WORK)/nominal.spef
write_spef $nominal
foreach {file scale} $::env(VIEWS_SPEFS) {
  scale_spef $nominal $file $scale
}
file delete $nominal

# ports and bond pads, for the read-back checks
set report [open $::env(VIEWS_PORTS) w]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $report "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}]\
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach bterm [$block getBTerms] {
  puts $report "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$bterm getNet] getName]"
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
