# where each unit's registers landed against its planned region
source $::env(FLOORPLAN_TCL_VARS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $::env(UNIT_REPORT) w]
puts $report [format "%-10s %7s %9s %9s %8s" region cells "x (um)" "y (um)" inside]
foreach region $floorplan_regions {
  lassign $region name x0 y0 x1 y1
  set patterns [dict get $::env(REGION_UNITS) $name]
  set count 0
  set inside 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        lassign [$inst getLocation] x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        incr count
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          incr inside
        }
        break
      }
    }
  }
  if {$count > 0} {
    puts $report [format "%-10s %7d %9.0f %9.0f %7.0f%%" $name $count [expr {$sum_x / $count}] \
      [expr {$sum_y / $count}] [expr {100.0 * $inside / $count}]]
  }
}
close $report
