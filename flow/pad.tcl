source $::env(FLOORPLAN_TCL_VARS)

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows start at the bond pad and seal ring offset from the die edge
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# places and order from the specification's pad table
set rows {west IO_WEST east IO_EAST south IO_SOUTH north IO_NORTH}
foreach pad $floorplan_pads {
  lassign $pad name edge location
  if {[[ord::get_db_block] findInst $name] == "NULL"} {
    utl::error FLW 901 "pad $name of the pad order is not in the netlist"
  }
  place_pad -row [dict get $rows $edge] -location $location $name
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

set pads {}
foreach pad $floorplan_pads {
  lappend pads [lindex $pad 0]
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] $pads
remove_io_rows

# every pad of the netlist must have been placed
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isPlaced]} {
    utl::error FLW 902 "pad [$inst getName] has no place in the pad order"
  }
}
