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

# pins: each port once, with its direction and use, drawn on its bond pads
# alone; supplies are inout, as in the netlist with supplies
set found {}
set pin_layers {}
set pin_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $ports $name]} {
    fail "pin $name is no port of the chip"
  }
  lassign [dict get $ports $name] direction use net
  if {$use ne "SIGNAL"} {
    set direction INOUT
  }
  if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $use} {
    fail "pin $name is [$mterm getIoType] [$mterm getSigType], the port $direction $use"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend shapes [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
      set layer [$shape getTechLayer]
      dict set pin_layers [$layer getName] [$layer getRoutingLevel]
      lappend pin_shapes $name [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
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
set obstructions {}
foreach box [$master getObstructions] {
  lappend covered [[$box getTechLayer] getName]
  lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# no pin under an obstruction of its own layer, every obstruction inside the
# die, and on the pads' layer the obstruction covers all of the die but the pins
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covered_area {boxes} {
  set edges [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set area 0
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 <= $low && $y1 >= $high} {
        lappend spans [list $x0 $x1]
      }
    }
    set length 0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$reach eq "" || $x0 > $reach} {
        incr length [expr {$x1 - $x0}]
        set reach $x1
      } elseif {$x1 > $reach} {
        incr length [expr {$x1 - $reach}]
        set reach $x1
      }
    }
    incr area [expr {$length * ($high - $low)}]
  }
  return $area
}

foreach {name layer shape} $pin_shapes {
  foreach {obstruction_layer box} $obstructions {
    if {$obstruction_layer eq $layer && [overlap $shape $box]} {
      fail "pin $name overlaps the obstruction on $layer ([join [lmap value $box { microns $value }]])"
    }
  }
}
set outline [list 0 0 [$master getWidth] [$master getHeight]]
set pad_boxes {}
foreach {layer box} $obstructions {
  lassign $box x0 y0 x1 y1
  if {$x0 < 0 || $y0 < 0 || $x1 > [lindex $outline 2] || $y1 > [lindex $outline 3]} {
    fail "obstruction on $layer ([join [lmap value $box { microns $value }]]) outside the die"
  }
  if {$layer eq $pad_layer} {
    lappend pad_boxes $box
  }
}
foreach {name layer shape} $pin_shapes {
  lappend pad_boxes $shape
}
set open_area [expr {[lindex $outline 2] * [lindex $outline 3] - [covered_area $pad_boxes]}]
if {$open_area != 0} {
  fail "[format %.1f [expr {$open_area / double($units) / $units}]] um2 of $pad_layer neither pin nor obstruction"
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
  obstruction on [llength [lsort -unique $covered]] layers and around every pin, [join $size { x }] um"
