source $::env(FLOORPLAN_TCL_VARS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $floorplan_monitor x0 y0 x1 y1
set box_x0 [expr {round($x0 * $dbu)}]
set box_y0 [expr {round($y0 * $dbu)}]
set box_x1 [expr {round($x1 * $dbu)}]
set box_y1 [expr {round($y1 * $dbu)}]

# no cells in the monitor corner
create_blockage -region $floorplan_monitor

# and no rows, so that the rails and their via stacks stay out too
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $box_y1 || [$box yMax] <= $box_y0 || [$box xMax] <= $box_x0 || [$box xMin] >= $box_x1} {
    continue
  }
  set site [$row getSite]
  set width [$site getWidth]
  set sites [expr {($box_x0 - [$box xMin]) / $width}]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $width
  }
}

# no shapes on Metal1 to Metal5 or their vias; TopMetal1 and TopMetal2 may cross
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1} {
  create_obstruction -region $floorplan_monitor -layer $layer
}
utl::info FLW 921 "monitor keep-out at $floorplan_monitor"
