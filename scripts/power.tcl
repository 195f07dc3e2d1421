read_db $::env(POWER_DB)

# netlist for the simulator, without the cells that are drawn only
if {[info exists ::env(POWER_NETLIST)]} {
  write_verilog -remove_cells $::env(POWER_PHYSICAL_CELLS) $::env(POWER_NETLIST)
  exit
}

foreach name {POWER_RC POWER_SDC POWER_VCD} {
  if {![file isfile $::env($name)]} {
    error "power.tcl: no file $::env($name)"
  }
}

# slow corner
foreach lib $::env(POWER_LIBERTY) {
  if {![file isfile $lib]} {
    error "power.tcl: no Liberty $lib"
  }
  read_liberty $lib
}
source $::env(POWER_RC)
read_sdc $::env(POWER_SDC)

# parasitics
switch $::env(POWER_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(POWER_SPEF)
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
    write_spef $::env(POWER_SPEF)
    read_spef $::env(POWER_SPEF)
  }
  default {
    error "power.tcl: unknown parasitics $::env(POWER_PARASITICS)"
  }
}

# activity of the measurement window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

set result [open $::env(POWER_RESULT).tmp w]

# every pin of a cell with a Liberty view must take its activity from the
# dump, or from a clock that the dump also shows
set origins [dict create]
set missing {}
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {vcd clock} && [llength $missing] < 10} {
      lappend missing [get_full_name $pin]
    }
  }
}
dict for {origin count} $origins {
  puts $result "annotation $origin $count"
}
if {[llength $missing] > 0} {
  close $result
  error "power.tcl: pins without activity from the dump $::env(POWER_VCD) at scope $::env(POWER_SCOPE):\
    [join $missing {, }]"
}

# a memory is enabled if any of its enables is high in the window; its clock
# pins' energy is counted from the dump outside, so they are set quiet here
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ni $::env(POWER_MACROS)} {
    continue
  }
  set enabled 0
  foreach pin [get_pins -of_objects $inst] {
    if {[string match *MEN [get_name $pin]] && [lindex [get_property $pin activity] 1] > 0.0} {
      set enabled 1
    }
    if {[get_name $pin] in $::env(POWER_MACRO_CLOCKS)} {
      set_power_activity -pins $pin -activity 0 -duty 0
    }
  }
  puts $result "memory [get_full_name $inst] [expr {$enabled ? "enabled" : "off"}]"
}

report_power
set power [sta::design_power [sta::cmd_corner]]
foreach group {total sequential combinational clock macro pad} {
  puts $result "group $group [lrange $power 0 3]"
  set power [lrange $power 4 end]
}

# power of the named units; the clock tree, pads and the logic that synthesis
# and repair left unnamed are summed apart
set corner [sta::cmd_corner]
set units [dict create]
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    continue
  }
  set name [get_full_name $inst]
  if {![regexp {^u_core/([^/]+)/} $name -> unit]} {
    if {[string match clkbuf_* $name]} {
      set unit clock_tree
    } elseif {[string match u_pad_* $name]} {
      set unit pads
    } else {
      set unit unnamed
    }
  }
  if {![dict exists $units $unit]} {
    dict set units $unit 0.0
  }
  dict set units $unit [expr {[dict get $units $unit] + [lindex [sta::instance_power $inst $corner] 3]}]
}
dict for {unit total} $units {
  puts $result "unit $unit $total"
}
close $result
file rename -force $::env(POWER_RESULT).tmp $::env(POWER_RESULT)
