source [file dirname [info script]]/views_common.tcl
read_reference

read_lef -tech [input VIEWS_TECH_LEF]
if {[catch {read_lef -library [input VIEWS_LEF]} message]} {
  fail "cannot read $::env(VIEWS_LEF): $message"
}
set master [[ord::get_db] findMaster $::env(VIEWS_TOP)]
if {$master eq "NULL"} {
  fail "no macro $::env(VIEWS_TOP)"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [format %.3f [expr {$value / double($::units)}]]
}

# outline
set size [list [microns [$master getWidth]] [microns [$master getHeight]]]
lassign $die left bottom right top
set outline [list [format %.3f [expr {$right - $left}]] [format %.3f [expr {$top - $bottom}]]]
if {$size ne $outline} {
  fail "size $size, the die is $outline"
}

# pins: each port once, with its direction and use, drawn on its bond pads alone
set found {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $ports $name]} {
    fail "pin $name is no port of the chip"
  }
  lassign [dict get $ports $name] direction use net
  if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $use} {
    fail "pin $name is [$mterm getIoType] [$mterm getSigType], the port $direction $use"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend shapes [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
      dict set pin_layers [[$shape getTechLayer] getName] [[$shape getTechLayer] getRoutingLevel]
    }
  }
  set expected {}
  foreach {pad_net box} $pads {
    if {$pad_net eq $net} {
      lappend expected [lmap value $box { format %.3f $value }]
    }
  }
  if {[lsort $shapes] ne [lsort $expected]} {
    fail "pin $name has shapes {[lsort $shapes]}, its bond pads are {[lsort $expected]}"
  }
  lappend found $name
}
set missing {}
dict for {name properties} $ports {
  if {$name ni $found} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "no pin for the ports $missing"
}

# everything else is obstruction, on every routing layer up to the pads'
if {[dict size $pin_layers] != 1} {
  fail "pins on the layers [dict keys $pin_layers], not on the pads' layer alone"
}
set pad_layer [lindex [dict keys $pin_layers] 0]
set covered {}
foreach box [$master getObstructions] {
  lappend covered [[$box getTechLayer] getName]
}
set open {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [dict get $pin_layers $pad_layer]
      && [$layer getName] ni $covered} {
    lappend open [$layer getName]
  }
}
if {[llength $open] > 0} {
  fail "no obstruction on $open"
}

set signals 0
set supplies 0
dict for {name properties} $ports {
  if {[lindex $properties 1] eq "SIGNAL"} {
    incr signals
  } else {
    incr supplies
  }
}
pass "$signals signal and $supplies supply pins on [expr {[llength $pads] / 2}] bond pads ($pad_layer),\
  obstruction on [llength [lsort -unique $covered]] layers, [join $size { x }] um"
