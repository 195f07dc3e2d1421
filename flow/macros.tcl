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

# The select delay's first and last stages stand beside out_clk's stage, and
# the others alternately at the south end of the output stage and
# SELECT_DELAY_OFFSET west of its north end, so that each drives about 2 mm of
# wire. Wire slows less than cells from the fast to the slow corner, which the
# lag window needs. The last stage feeds both halves of the bits equally.
set clock_box [[$block findInst $::env(SELECT_DELAY_PAD)] getBBox]
set ends {}
foreach {pad patterns} $::env(OUTPUT_STAGE) {
  set box [[$block findInst $pad] getBBox]
  lappend ends [expr {([$box yMin] + [$box yMax]) / 2}]
}
set south_end [tcl::mathfunc::min {*}$ends]
set north_end [tcl::mathfunc::max {*}$ends]
set stages {}
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  if {[regexp "^[string map {* {}} $::env(SELECT_DELAY)]g_stage\\\[(\\d+)\\\]" $inst_name -> index]} {
    lappend stages [list $index $inst]
  }
}
if {[llength $stages] == 0} {
  utl::error FLW 920 "no stage of the select delay"
}
set stages [lsort -integer -index 0 $stages]

proc place_on_row {block inst x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x + [[$inst getMaster] getWidth] > [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin + (($x - $origin) / $site) * $site}] [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  utl::error FLW 924 "no row at [expr {$y / 1000.0}] um for [$inst getName]"
}

set column [expr {$core_right - $width - round(4 * $dbu)}]
set step [expr {[[[lindex $stages 0 1] getMaster] getWidth] + round(2 * $dbu)}]
set south_count 0
set north_count 0
set last [lindex $stages end 0]
foreach stage $stages {
  lassign $stage index inst
  if {$index == 0} {
    place_on_row $block $inst [expr {$column - $step}] [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
  } elseif {$index == $last} {
    place_on_row $block $inst [expr {$column - 2 * $step}] [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
  } elseif {$index % 2 == 1} {
    incr south_count
    place_on_row $block $inst [expr {$column - $south_count * $step}] $south_end
  } else {
    incr north_count
    place_on_row $block $inst [expr {$column - round($::env(SELECT_DELAY_OFFSET) * $dbu) - $north_count * $step}] $north_end
  }
}

# the gate that joins the chain's end and its falling-edge tap stands beside them
set join [$block findInst "[string map {* {}} $::env(SELECT_DELAY)]u_join"]
if {$join eq "NULL"} {
  utl::error FLW 926 "no join gate in the select delay"
}
place_on_row $block $join [expr {$column - 3 * $step}] [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]

# and the gate that stops the chain between frames ahead of its first stage
set select_gate [$block findInst $::env(SELECT_DELAY_INPUT)]
if {$select_gate eq "NULL"} {
  utl::error FLW 928 "no gate $::env(SELECT_DELAY_INPUT) ahead of the select delay"
}
place_on_row $block $select_gate [expr {$column - 4 * $step}] [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
# the core clock's root gate stands at the core's edge beside the clock pad
set root_gate [$block findInst $::env(CORE_ROOT_GATE)]
if {$root_gate eq "NULL"} {
  utl::error FLW 927 "no root gate $::env(CORE_ROOT_GATE)"
}
set core_pad_box [[$block findInst $::env(CORE_CLOCK_PAD)] getBBox]
place_on_row $block $root_gate [expr {([$core_pad_box xMin] + [$core_pad_box xMax]) / 2}] [expr {round(($core_y0 + 1) * $dbu)}]
utl::info FLW 921 "select delay: [llength $stages] stages between [expr {$south_end / $dbu}] and [expr {$north_end / $dbu}] um"

# The select drives twelve multiplexers over 1.1 mm of the east edge, beyond
# the fanout limit of 8. One buffer for the bits south of out_clk and one for
# those north of it, each at the middle of its bits, keep the bits' lags close.
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set south {}
set north {}
set south_y {}
set north_y {}
foreach {pad patterns} $::env(OUTPUT_STAGE) {
  if {$pad eq $::env(SELECT_DELAY_PAD)} {
    continue
  }
  set bit_box [[$block findInst $pad] getBBox]
  set y [expr {([$bit_box yMin] + [$bit_box yMax]) / 2}]
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {![string match [lindex $patterns 0] $inst_name] || [[$inst getMaster] getName] ne "sg13g2_mux2_1"} {
      continue
    }
    if {[string match *u_test_mux $inst_name]} {
      continue
    }
    if {$y < $clock_y} {
      lappend south $inst
      lappend south_y $y
    } else {
      lappend north $inst
      lappend north_y $y
    }
  }
}
if {[llength $south] + [llength $north] != 12} {
  utl::error FLW 922 "found [expr {[llength $south] + [llength $north]}] select pins, not 12"
}
set select_x [expr {double($column - round(6 * $dbu)) / $dbu}]
foreach side {south north} {
  set muxes [set $side]
  set ys [set ${side}_y]
  set mean_y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]
  set pins [lmap inst $muxes { get_pins "[$inst getName]/S" }]

  # the kept cells are opened for the insertion alone
  set kept [concat $muxes [lmap driver [[[[lindex $muxes 0] findITerm S] getNet] getITerms] {
    expr {[$driver isOutputSignal] ? [$driver getInst] : [continue]}
  }]]
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  insert_buffer -buffer_cell $::env(SELECT_DRIVER) -load_pins $pins \
    -location [list $select_x $mean_y] -buffer_name select_$side -net_name select_$side
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set net [[[lindex $muxes 0] findITerm S] getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      [$driver getInst] setDoNotTouch 1
      utl::info FLW 923 "select driver [[$driver getInst] getName] for [llength $muxes] bits"
    }
  }
}

# free core root beside its gate
# Every register on the ungated core clock runs at idle, as does the tree that
# reaches it. They are fenced into one block beside the root gate, so that
# the free tree is a few leaves at the pad and the long branches all lie
# behind the gate.
# A gate on the free root other than the root gate (the aligner's prescaler)
# brings its registers along, so that their tree stays short as well.
set free_net [[[$block findInst $::env(CORE_CLOCK_PAD)] findITerm p2c] getNet]
set free_group_members {}
set free_area 0
set free_nets [list $free_net]
while {[llength $free_nets] > 0} {
  set net [lindex $free_nets 0]
  set free_nets [lrange $free_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $root_gate || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    lappend free_group_members $inst
    set master [$inst getMaster]
    set free_area [expr {$free_area + double([$master getWidth]) * [$master getHeight]}]
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
      lappend free_nets [$gated getNet]
    }
  }
}
if {[llength $free_group_members] == 0} {
  utl::error FLW 928 "no register on the free core root"
}
set free_height [expr {sqrt($free_area / $::env(FREE_ROOT_DENSITY) / $::env(FREE_ROOT_ASPECT))}]
set free_width [expr {$free_height * $::env(FREE_ROOT_ASPECT)}]
set root_box [$root_gate getBBox]
set free_x0 [expr {round((([$root_box xMin] + [$root_box xMax]) / 2 - $free_width / 2) / $grid) * $grid}]
set free_y0 [expr {[$root_box yMax] + round(4 * $dbu)}]
set free_x1 [expr {$free_x0 + round($free_width / $grid) * $grid}]
set free_y1 [expr {$free_y0 + round($free_height / $grid) * $grid}]
set free_region [odb::dbRegion_create $block free_core_root]
$free_region setRegionType EXCLUSIVE
odb::dbBox_create $free_region $free_x0 $free_y0 $free_x1 $free_y1
set free_group [odb::dbGroup_create $free_region free_core_root]
foreach inst $free_group_members {
  $free_group addInst $inst
}
utl::info FLW 929 "[llength $free_group_members] registers of the free core root fenced in\
  [expr {($free_x1 - $free_x0) / $dbu}] x [expr {($free_y1 - $free_y0) / $dbu}] um"
