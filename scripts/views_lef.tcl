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
set outline [list [format %.3f [expr {[lindex $die 2] - [lindex $die 0]}]] [format %.3f [expr {[lindex $die 3] - [lindex $die 1]}]]]
if {$size ne $outline} {
  fail "size $size, the die is $outline"
}

# pins: each port once, with its direction and use, drawn on its bond pads alone
set found {}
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

# everything else is obstruction, on every routing layer up to the pads
set covered {}
foreach box [$master getObstructions] {
  lappend covered [[$box getTechLayer] getName]
}
set pad_layer [[lindex [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry] 0] getTechLayer]
set open {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$pad_layer getRoutingLevel]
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
pass "$signals signal and $supplies supply pins on [expr {[llength $pads] / 2}] bond pads ([$pad_layer getName]),\
  obstruction on [llength [lsort -unique $covered]] layers, [join $size { x }] um"
