# the placer holds a region's cells inside it as a fence would, so the units'
# registers only start at random places in their regions, and the later
# placements start from there
source $::env(FLOORPLAN_TCL_VARS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
expr {srand($::env(GUIDE_SEED))}

set seeded {}
foreach region $floorplan_regions {
  lassign $region name x0 y0 x1 y1
  set patterns [dict get $::env(REGION_UNITS) $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![[$inst getMaster] isCore]} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        set x [expr {round(($x0 + rand() * ($x1 - $x0)) * $dbu)}]
        set y [expr {round(($y0 + rand() * ($y1 - $y0)) * $dbu)}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend seeded $inst
        incr count
        break
      }
    }
  }
  utl::info FLW 971 "region $name: $count cells start inside it"
}

# the other cells by wire length between the seeds, then all of them spread
global_placement -skip_nesterov_place -skip_io
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}
global_placement -skip_initial_place -skip_io -density $::env(PLACE_DENSITY) -random_seed $::env(GUIDE_SEED)

source [file join $::env(FLOW_REPO) flow scan_stitch.tcl]
