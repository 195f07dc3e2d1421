source [file dirname [info script]]/views_common.tcl
read_reference
load_netlist VIEWS_NETLIST
set block [ord::get_db_block]
set supplies [expr {[info exists ::env(VIEWS_SUPPLIES)] && $::env(VIEWS_SUPPLIES)}]

# ports: every signal port of the chip, and its supplies where the netlist has
# them; supply ports are written as inout, so only signals keep a direction
set expected {}
dict for {name properties} $ports {
  lassign $properties direction use
  if {$use eq "SIGNAL"} {
    dict set expected $name $direction
  } elseif {$supplies} {
    dict set expected $name INOUT
  }
}
set found {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $expected $name]} {
    fail "port $name is no port of the chip"
  }
  if {[$bterm getIoType] ne [dict get $expected $name]} {
    fail "port $name is [$bterm getIoType], the chip's [dict get $expected $name]"
  }
  lappend found $name
}
set missing [lmap name [dict keys $expected] { if {$name in $found} continue; set name }]
if {[llength $missing] > 0} {
  fail "no port $missing"
}

# instances: as many as the layout has, each cell in LEF and, but for fill and
# pads' physical cells, in Liberty
set count [llength [$block getInsts]]
set layout [lindex $instances [expr {$supplies ? 0 : 1}]]
if {$count != $layout} {
  fail "$count instances, the layout has $layout"
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
foreach master [dict keys $masters] {
  if {![physical $master] && [llength [get_lib_cells -quiet */$master]] == 0} {
    fail "cell $master has no Liberty"
  }
}

pass "[llength $found] ports, $count instances of [dict size $masters] cells, linked against LEF and Liberty"
