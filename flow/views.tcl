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
# the core's rings and stripes fall into the obstruction with the rest, and
# they are inout, as in the netlist with supplies. The database is changed in
# this session only and never written.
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
  $bterm setIoType INOUT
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

# The writer blocks the pads' layer over the whole die, pins included, and a
# module's router may then take every pin for blocked. The obstruction on that
# layer is written again as the die less the pin shapes.
proc subtract_boxes {outline holes} {
  lassign $outline left bottom right top
  set edges [list $bottom $top]
  foreach hole $holes {
    foreach y [list [lindex $hole 1] [lindex $hole 3]] {
      lappend edges [expr {max($bottom, min($top, $y))}]
    }
  }
  set edges [lsort -integer -unique $edges]

  # free spans band by band, each extending an equal span of the band below
  set boxes {}
  set open [dict create]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set blocked {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$y0 <= $low && $y1 >= $high} {
        lappend blocked [list $x0 $x1]
      }
    }
    set spans {}
    set x $left
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend spans [list $x [expr {min($x0, $right)}]]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $right} {
      lappend spans [list $x $right]
    }
    set next [dict create]
    foreach span $spans {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend boxes [list [lindex $span 0] $start [lindex $span 1] $low]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend boxes [list [lindex $span 0] $start [lindex $span 1] $top]
  }
  return $boxes
}

proc lef_number {value} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [string trimright [string trimright [format %.3f [expr {$value / double($units)}]] 0] .]
}

set holes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $pad_layer} {
        lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set die [$block getDieArea]
set obstruction [subtract_boxes [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $holes]

set stream [open $::env(VIEWS_LEF)]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set output [open $::env(VIEWS_LEF) w]
set section ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obstruction
  } elseif {$section ne "" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$section ne "" && [regexp {^(\s*)LAYER\s+(\S+)\s*;} $line -> indent layer]} {
    set section obstruction
    if {$layer eq [$pad_layer getName]} {
      puts $output $line
      foreach box $obstruction {
        puts $output "$indent RECT  [join [lmap value $box { lef_number $value }]] ;"
      }
      set section replaced
      incr replaced
      continue
    }
  } elseif {$section eq "replaced"} {
    continue
  }
  puts $output $line
}
close $output
if {$replaced != 1} {
  utl::error FLW 972 "the abstract has $replaced obstructions on [$pad_layer getName], not one"
}
puts "abstract: obstruction on [$pad_layer getName] in [llength $obstruction] rectangles around [llength $holes] pins"
