read_db $::env(POWER_DB)
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
source $::env(POWER_RC)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

set block [ord::get_db_block]
set corner [sta::cmd_corner]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc unit_of {name} {
  if {[regexp {^u_core/g_lane\[\d+\]\.([^/]+)/} $name -> unit]} {
    return $unit
  }
  if {[regexp {^u_core/([^/]+)/} $name -> unit]} {
    return $unit
  }
  return unnamed
}

# clock network from each clock pad: buffers, inverters and gates carry the
# clock on; registers, memories and pads end it
set tree_cells [dict create]
set sinks [dict create]
set children [dict create]
foreach {clock pad} $::env(BRANCH_CLOCK_PADS) {
  set queue [list [list [[[$block findInst $pad] findITerm p2c] getNet] $pad]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master] && ![dict exists $tree_cells $name]} {
        dict set tree_cells $name $clock
        dict lappend children $parent $name
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $name]
          }
        }
      } elseif {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]} {
        dict lappend sinks $parent [unit_of $name]
      }
    }
  }
}

# units below each tree cell, leaves first
set below [dict create]
proc units_below {name} {
  global below sinks children
  if {[dict exists $below $name]} {
    return [dict get $below $name]
  }
  set units {}
  if {[dict exists $sinks $name]} {
    set units [dict get $sinks $name]
  }
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      lappend units {*}[units_below $child]
    }
  }
  set units [lsort -unique $units]
  dict set below $name $units
  return $units
}

# groups of the table
set groups [dict create]
proc add {group power} {
  global groups
  if {![dict exists $groups $group]} {
    dict set groups $group {0.0 0.0 0.0 0.0 0}
  }
  set sum [dict get $groups $group]
  set new {}
  foreach old [lrange $sum 0 3] value $power {
    lappend new [expr {$old + $value}]
  }
  lappend new [expr {[lindex $sum 4] + 1}]
  dict set groups $group $new
}

foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    continue
  }
  set name [get_full_name $inst]
  if {[string match u_pad_* $name]} {
    continue
  }
  set power [lrange [sta::instance_power $inst $corner] 0 3]
  if {[string match RM_* [get_property $inst ref_name]]} {
    add "memories" $power
  } elseif {[string match u_core/u_out_link/u_select_delay/* $name] || [string match u_core/u_out_link/u_select_gate/* $name]
      || [regexp {^(select_(north|south)|output_clock)} $name]} {
    add "select delay" $power
  } elseif {[regexp {^u_core/u_out_link/u_(ddr_\d+|clk_ddr)/} $name]} {
    add "output registers and multiplexers" $power
  } elseif {[dict exists $tree_cells $name]} {
    set units [units_below $name]
    if {[llength $units] == 1} {
      add "[dict get $tree_cells $name] tree: [lindex $units 0]" $power
    } else {
      add "[dict get $tree_cells $name] tree: shared by [llength $units] units" $power
    }
  } else {
    add "cells: [unit_of $name]" $power
  }
}

set report [open $::env(BRANCH_REPORT) w]
puts $report [format "%-48s %6s %10s %10s %10s %10s" group cells "internal" "switching" "leakage" "total mW"]
set total 0.0
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] internal switching leakage sum count
  if {$group ne "memories"} {
    set total [expr {$total + $sum}]
  }
  puts $report [format "%-48s %6d %10.4f %10.4f %10.4f %10.4f" $group $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
}
puts $report [format "%-48s %6s %10s %10s %10s %10.4f" "standard cells" "" "" "" "" [expr {$total * 1e3}]]
close $report
