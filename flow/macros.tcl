source $::env(FLOORPLAN_TCL_VARS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
lassign $floorplan_core core_x0 core_y0 core_x1 core_y1

# memories at the planned places, never turned by 90 degrees
foreach macro $floorplan_macros {
  lassign $macro name x y orient
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 911 "macro $name is not in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# each macro on the manufacturing grid, inside the core and clear of the others
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] != "FIRM"} {
    utl::error FLW 912 "macro [$inst getName] has no planned place"
  }
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} {
      utl::error FLW 913 "macro [$inst getName] is off the manufacturing grid"
    }
  }
  if {[$box xMin] < round($core_x0 * $dbu) || [$box yMin] < round($core_y0 * $dbu)
      || [$box xMax] > round($core_x1 * $dbu) || [$box yMax] > round($core_y1 * $dbu)} {
    utl::error FLW 914 "macro [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 915 "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
}
utl::info FLW 916 "[llength $placed] macros placed and checked"

# rows stop short of the macros so that their pins stay reachable
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# the output stage in fences beside its pads, so that every bit and out_clk
# leave by the same short way; the lag window rests on that
set width [expr {round($::env(OUTPUT_STAGE_WIDTH) * $dbu)}]
set core_right [expr {round($core_x1 * $dbu)}]
foreach {pad patterns} $::env(OUTPUT_STAGE) {
  set pad_box [[$block findInst $pad] getBBox]
  set fence [odb::dbRegion_create $block fence_$pad]
  $fence setRegionType EXCLUSIVE
  odb::dbBox_create $fence [expr {$core_right - $width}] [$pad_box yMin] $core_right [$pad_box yMax]
  set group [odb::dbGroup_create $fence fence_$pad]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 919 "no cell of the output stage for $pad"
  }
}
