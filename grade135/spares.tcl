set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::spare_block $block
set ::spare_prefix $::env(SPARE_PREFIX)
set ::spare_clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]

# the cells of a group, with as many tie-low cells as their inputs need at the
# fanout limit, and a tie-high cell for changes that need a constant one
set ::spare_cells {}
set ::spare_logic {}
set inputs 0
foreach {kind name} $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 981 "no master $name for the spare $kind"
  }
  lappend ::spare_cells [list $kind $master [$master getWidth]]
  lappend ::spare_logic $kind
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr inputs
    }
  }
}
set ::spare_tie_fanout $::env(SPARE_TIE_FANOUT)
lassign $::env(SPARE_TIE_LOW) tie_low ::spare_tie_low_pin
set tie_high [lindex $::env(SPARE_TIE_HIGH) 0]
set ties {}
for {set tie 0} {$tie < ($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout} {incr tie} {
  lappend ties tielo$tie $tie_low
}
foreach {kind name} [concat $ties [list tiehi $tie_high]] {
  set master [$db findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 981 "no master $name for the spare $kind"
  }
  lappend ::spare_cells [list $kind $master [$master getWidth]]
}

# packed widest first into the group's rows
set ::spare_row_count $::env(SPARE_ROWS)
set ::spare_group_rows [lrepeat $::spare_row_count {}]
set widths [lrepeat $::spare_row_count 0]
foreach cell [lsort -integer -decreasing -index 2 $::spare_cells] {
  set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
  lset ::spare_group_rows $row end+1 $cell
  lset widths $row [expr {[lindex $widths $row] + [lindex $cell 2]}]
}
set ::spare_group_width [tcl::mathfunc::max {*}$widths]

# row segments by height
set ::spare_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set ::spare_row_height [$box dy]
}
set ::spare_row_ys [lsort -integer [dict keys $::spare_segments]]
set ::spare_group_height [expr {$::spare_row_count * $::spare_row_height}]

proc grown {box margin} {
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# the keep-out, the fences and the fixed cells with a clearance, and the
# macros with their halo
set ::spare_blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] == "NULL"} {
    lappend ::spare_blocked [grown [$blockage getBBox] $::spare_clearance]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::spare_blocked [grown $box $::spare_clearance]
  }
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend ::spare_blocked [grown [$inst getBBox] $halo]
  } elseif {[$master isCore] && [$inst isFixed]} {
    lappend ::spare_blocked [grown [$inst getBBox] $::spare_clearance]
  }
}
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
set ::spare_core [list $core_x0 $core_y0 $core_x1 $core_y1]

proc free_spans {spans y0 y1 blocked} {
  foreach box $blocked {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$box_y0 >= $y1 || $box_y1 <= $y0} {
      continue
    }
    set left {}
    foreach span $spans {
      lassign $span x0 x1
      if {$box_x1 <= $x0 || $box_x0 >= $x1} {
        lappend left $span
        continue
      }
      if {$box_x0 > $x0} {
        lappend left [list $x0 $box_x0]
      }
      if {$box_x1 < $x1} {
        lappend left [list $box_x1 $x1]
      }
    }
    set spans $left
  }
  return $spans
}

proc common_spans {first second} {
  set spans {}
  foreach one $first {
    foreach other $second {
      set x0 [expr {max([lindex $one 0], [lindex $other 0])}]
      set x1 [expr {min([lindex $one 1], [lindex $other 1])}]
      if {$x1 > $x0} {
        lappend spans [list $x0 $x1]
      }
    }
  }
  return $spans
}

# the free place for a group whose centre lies nearest to a point, within
# reach_x and reach_y of it: {distance x row_index}, or {} if there is none
proc spare_spot {point_x point_y reach_x reach_y} {
  global spare_row_ys spare_segments spare_blocked spare_row_height spare_row_count \
    spare_group_width spare_group_height spare_core
  lassign $spare_core core_x0 core_y0 core_x1 core_y1
  set best {}
  for {set index 0} {$index + $spare_row_count <= [llength $spare_row_ys]} {incr index} {
    set y [lindex $spare_row_ys $index]
    set centre_y [expr {$y + $spare_group_height / 2.0}]
    if {abs($centre_y - $point_y) > $reach_y || $y < $core_y0 || $y + $spare_group_height > $core_y1} {
      continue
    }
    set top [lindex $spare_row_ys [expr {$index + $spare_row_count - 1}]]
    if {$top != $y + ($spare_row_count - 1) * $spare_row_height} {
      continue
    }
    set spans {}
    for {set offset 0} {$offset < $spare_row_count} {incr offset} {
      set row_y [lindex $spare_row_ys [expr {$index + $offset}]]
      set row_spans {}
      foreach segment [dict get $spare_segments $row_y] {
        lassign $segment x0 x1
        lappend row_spans [list [expr {max($x0, $core_x0)}] [expr {min($x1, $core_x1)}]]
      }
      set row_spans [free_spans $row_spans $row_y [expr {$row_y + $spare_row_height}] $spare_blocked]
      set spans [expr {$offset == 0 ? $row_spans : [common_spans $spans $row_spans]}]
    }
    lassign [lindex [dict get $spare_segments $y] 0] origin end orient site
    foreach span $spans {
      lassign $span x0 x1
      set low [expr {$origin + int(ceil(double($x0 - $origin) / $site)) * $site}]
      set high [expr {$origin + int(floor(double($x1 - $spare_group_width - $origin) / $site)) * $site}]
      if {$low > $high} {
        continue
      }
      set x [expr {$origin + round(($point_x - $spare_group_width / 2.0 - $origin) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set centre_x [expr {$x + $spare_group_width / 2.0}]
      if {abs($centre_x - $point_x) > $reach_x} {
        continue
      }
      set distance [expr {hypot($centre_x - $point_x, $centre_y - $point_y)}]
      if {$best == {} || $distance < [lindex $best 0]} {
        set best [list $distance $x $index]
      }
    }
  }
  return $best
}

# a group's cells in its rows, their inputs on its tie-low cell; returns its
# outline
proc spare_group {group x index} {
  global spare_block spare_row_ys spare_segments spare_group_rows spare_row_count spare_row_height \
    spare_group_width spare_group_height spare_blocked spare_clearance spare_logic spare_tie_fanout \
    spare_tie_low_pin
  set members {}
  for {set offset 0} {$offset < $spare_row_count} {incr offset} {
    set row_y [lindex $spare_row_ys [expr {$index + $offset}]]
    set orient [lindex [dict get $spare_segments $row_y] 0 2]
    set cursor $x
    foreach cell [lindex $spare_group_rows $offset] {
      lassign $cell kind master width
      set inst [odb::dbInst_create $spare_block $master ${group}_$kind]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      dict set members $kind $inst
      set cursor [expr {$cursor + $width}]
    }
  }
  set count 0
  foreach kind $spare_logic {
    foreach iterm [[dict get $members $kind] getITerms] {
      if {[$iterm getIoType] != "INPUT" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set tie [expr {$count / $spare_tie_fanout}]
      if {$count % $spare_tie_fanout == 0} {
        set low [odb::dbNet_create $spare_block ${group}_low$tie]
        [[dict get $members tielo$tie] findITerm $spare_tie_low_pin] connect $low
      }
      $iterm connect $low
      incr count
    }
  }
  set y [lindex $spare_row_ys $index]
  set outline [list $x $y [expr {$x + $spare_group_width}] [expr {$y + $spare_group_height}]]
  lappend spare_blocked [list [expr {$x - $spare_clearance}] [expr {$y - $spare_clearance}] \
    [expr {$x + $spare_group_width + $spare_clearance}] [expr {$y + $spare_group_height + $spare_clearance}]]
  return $outline
}

# The grid is triangular: every other line is shifted by half a step, and the
# lines lie 0.87 pitch apart, which covers the core with fewer groups than a
# square grid at the same worst distance. Each point gets one group, as near
# to it as the free rows allow within half a step; a point with no room
# (inside a macro or the keep-out) gets none.
set columns [expr {max(1, round(double($core_x1 - $core_x0) / ($::env(SPARE_PITCH) * $dbu)))}]
set lines [expr {max(1, round(double($core_y1 - $core_y0) / ($::env(SPARE_PITCH) * $dbu * sqrt(3) / 2)))}]
set step_x [expr {double($core_x1 - $core_x0) / $columns}]
set step_y [expr {double($core_y1 - $core_y0) / $lines}]
set points {}
set outlines {}
set empty 0
for {set line 0} {$line < $lines} {incr line} {
  set point_y [expr {$core_y0 + ($line + 0.5) * $step_y}]
  set shift [expr {$line % 2 ? 0.0 : 0.5}]
  for {set column 0} {$column < $columns + 1 - 2 * $shift} {incr column} {
    set point_x [expr {$core_x0 + ($column + $shift) * $step_x}]
    lappend points [list r${line}_c$column $point_x $point_y]
    set spot [spare_spot $point_x $point_y [expr {$step_x / 2}] [expr {$step_y / 2}]]
    if {$spot == {}} {
      incr empty
      continue
    }
    lassign $spot distance x index
    dict set outlines ${::spare_prefix}_r${line}_c$column [spare_group ${::spare_prefix}_r${line}_c$column $x $index]
  }
}
set lattice [dict size $outlines]

# Rows are sampled every four rows and as far apart along them, so that a
# site lies within 11 um of a sample. Where a sample is out of reach of every
# group (beside a macro, say), a group is added as near to it as there is
# room, and named after its nearest grid point with a letter.
set sample_step [expr {4 * $::spare_row_height}]
set samples {}
foreach y $::spare_row_ys {
  if {($y - [lindex $::spare_row_ys 0]) % $sample_step != 0} {
    continue
  }
  foreach segment [dict get $::spare_segments $y] {
    lassign $segment x0 x1
    for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} {
      lappend samples [list $x [expr {$y + $::spare_row_height / 2}]]
    }
  }
}
set nearest {}
foreach sample $samples {
  lassign $sample x y
  set distance Inf
  foreach outline [dict values $outlines] {
    lassign $outline x0 y0 x1 y1
    set distance [expr {min($distance, hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1)))}]
  }
  lappend nearest $distance
}
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set unreached 0
while {1} {
  set farthest [tcl::mathfunc::max {*}$nearest]
  if {$farthest <= $reach} {
    break
  }
  set far [lsearch -exact -real $nearest $farthest]
  lassign [lindex $samples $far] x y
  set spot [spare_spot $x $y $reach $reach]
  if {$spot != {}} {
    lassign $spot distance spot_x index
    set spot_y [lindex $::spare_row_ys $index]
    set gap [expr {hypot(max($spot_x - $x, 0, $x - $spot_x - $::spare_group_width),
      max($spot_y - $y, 0, $y - $spot_y - $::spare_group_height))}]
  }
  if {$spot == {} || $gap > $reach} {
    utl::warn FLW 984 [format "no room for a spare group within %.0f um of the row at (%.1f, %.1f)" \
      $::env(SPARE_REACH) [expr {$x / $dbu}] [expr {$y / $dbu}]]
    lset nearest $far 0
    incr unreached
    continue
  }
  set centre_x [expr {$spot_x + $::spare_group_width / 2.0}]
  set centre_y [expr {$spot_y + $::spare_group_height / 2.0}]
  set point [lindex [lsort -real -index 0 [lmap point $points {
    list [expr {hypot([lindex $point 1] - $centre_x, [lindex $point 2] - $centre_y)}] [lindex $point 0]
  }]] 0 1]
  set taken [llength [lsearch -all -regexp [dict keys $outlines] "^${::spare_prefix}_$point\[a-z\]?\$"]]
  set group ${::spare_prefix}_$point[expr {$taken ? [string index abcdefghijklmnopqrstuvwxyz $taken] : ""}]
  lassign [spare_group $group $spot_x $index] x0 y0 x1 y1
  dict set outlines $group [list $x0 $y0 $x1 $y1]
  for {set sample 0} {$sample < [llength $samples]} {incr sample} {
    lassign [lindex $samples $sample] x y
    set distance [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
    lset nearest $sample [expr {min([lindex $nearest $sample], $distance)}]
  }
}
global_connect

# repair, the tree builder and buffer removal leave the groups alone
foreach group [dict keys $outlines] {
  foreach cell $::spare_cells {
    [$block findInst ${group}_[lindex $cell 0]] setDoNotTouch 1
  }
  for {set tie 0} {[set low [$block findNet ${group}_low$tie]] != "NULL"} {incr tie} {
    $low setDoNotTouch 1
  }
}

set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match ${::spare_prefix}_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::info FLW 982 [format "%d spare groups on a triangular grid of %d lines %.1f um apart, %.1f um along them,\
  %d points without room; %d groups added within %.0f um of every row, %d rows out of reach" \
  $lattice $lines [expr {$step_y / $dbu}] [expr {$step_x / $dbu}] $empty [expr {[dict size $outlines] - $lattice}] \
  $::env(SPARE_REACH) $unreached]
utl::info FLW 983 [format "%d spare cells in %d groups, %.0f um2, %.2f%% of the standard-cell area of %.0f um2" \
  [expr {[dict size $outlines] * [llength $::spare_cells]}] [dict size $outlines] $spare_area \
  [expr {100 * $spare_area / $cell_area}] $cell_area]
