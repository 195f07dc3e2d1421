# functional change on the frozen layout: the new registers of the changed
# RTL's synthesis as scan flip-flops, placed in fill near their data inputs,
# stitched into the chain of their nearest register and routed incrementally
source $::env(FLOW_REPO)/flow/load_layout.tcl
source $::env(ECO_PATCH)
read_sdc $::env(ECO_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# the layout keeps hierarchical names flat, with the separators and
# brackets escaped
proc flat_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc distance {inst x y} {
  lassign [$inst getLocation] cell_x cell_y
  return [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "INPUT"} {
      incr count
    }
  }
  return $count
}

proc in_output_stage {name} {
  foreach pattern $::env(OUTPUT_STAGE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc report_line {text} {
  puts $::report $text
  utl::info FLW 960 $text
}

# the frozen layout's cells by the names that synthesis gave them
array set cell_of {}
foreach inst [$block getInsts] {
  set cell_of([plain_name $inst]) $inst
}

set fill_masters $::env(FILL_CELLS)
set max_fanout $::env(ECO_MAX_FANOUT)
set first_stages $::env(SCAN_FIRST_STAGES)

source $::env(FLOW_REPO)/flow/layers.tcl
global_route -start_incremental

set touched {}
set added {}
set displaced {}
foreach entry $eco_registers {
  lassign $entry name master pins
  set twin [$db findMaster [dict get $::env(SCAN_TWINS) $master]]
  if {$twin == "NULL"} {
    utl::error FLW 961 "no scan twin for $master"
  }

  # nets of the frozen layout that the new netlist gives each data pin; the
  # new register goes beside their drivers, so that its data inputs are short
  # branches and its clock and scan wiring stays among its neighbours
  set nets [dict create]
  set anchors {}
  set net_names [dict create]
  set peers_of [dict create]
  foreach {pin net_name peers} $pins {
    dict set net_names $pin $net_name
    dict set peers_of $pin $peers
    if {$pin in {CLK RESET_B Q}} {
      continue
    }
    lassign [lindex $peers 0] peer peer_pin
    set net [[$cell_of($peer) findITerm $peer_pin] getNet]
    dict set nets $pin $net
    set anchor $cell_of($peer)
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] == "OUTPUT"} {
        set anchor [$iterm getInst]
      }
    }
    lappend anchors $anchor
  }
  if {[llength $anchors] == 0} {
    utl::error FLW 962 "$name has no data input on a net of the frozen layout"
  }
  set target_x 0
  set target_y 0
  foreach anchor $anchors {
    lassign [$anchor getLocation] x y
    incr target_x $x
    incr target_y $y
  }
  set target_x [expr {$target_x / [llength $anchors]}]
  set target_y [expr {$target_y / [llength $anchors]}]

  # The nearest register on the same clock gives the clock branch, and the
  # new register follows it in its chain. One that ends a chain or starts a
  # synchronizer is passed over, and so is the output stage with its clock
  # branches, whose loads are matched for the output lag window.
  set predecessor "NULL"
  set best 0
  foreach peer [dict get $peers_of CLK] {
    lassign $peer peer_name peer_pin
    set inst $cell_of($peer_name)
    if {[$inst findITerm SCD] == "NULL"} {
      continue
    }
    set skip 0
    foreach pattern $first_stages {
      if {[string match $pattern $peer_name]} {
        set skip 1
      }
    }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[in_output_stage [plain_name [$iterm getInst]]]} {
        set skip 1
      }
    }
    set q [[$inst findITerm Q] getNet]
    set next {}
    foreach iterm [$q getITerms] {
      if {[[$iterm getMTerm] getName] == "SCD"} {
        lappend next $iterm
      }
    }
    if {$skip || [llength $next] != 1} {
      continue
    }
    # the new register is one more load on the clock leaf
    if {[loads [[$inst findITerm CLK] getNet]] >= $max_fanout} {
      continue
    }
    set d [distance $inst $target_x $target_y]
    if {$predecessor == "NULL" || $d < $best} {
      set predecessor $inst
      set successor_pin [lindex $next 0]
      set best $d
    }
  }
  if {$predecessor == "NULL"} {
    utl::error FLW 963 "$name: no register on its clock continues a chain"
  }
  dict set nets CLK [[$predecessor findITerm CLK] getNet]
  dict set nets SCD [[$predecessor findITerm Q] getNet]

  # every scan flip-flop's scan enable is scan_en through buffers, so the
  # nearest branch with room for one more load serves
  set enable_cell "NULL"
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL" || [loads [$iterm getNet]] >= $max_fanout} {
      continue
    }
    set d [distance $inst $target_x $target_y]
    if {$enable_cell == "NULL" || $d < $best} {
      set enable_cell $inst
      set best $d
    }
  }
  if {$enable_cell == "NULL"} {
    utl::error FLW 967 "$name: no scan enable branch with room for a load"
  }
  dict set nets SCE [[$enable_cell findITerm SCE] getNet]

  # the nearest register on the same reset gives the reset branch, unless its
  # net is at the fanout limit
  set reset_cell "NULL"
  foreach peer [dict get $peers_of RESET_B] {
    lassign $peer peer_name peer_pin
    set inst $cell_of($peer_name)
    if {[$inst findITerm RESET_B] == "NULL" || [loads [[$inst findITerm RESET_B] getNet]] >= $max_fanout} {
      continue
    }
    set d [distance $inst $target_x $target_y]
    if {$reset_cell == "NULL" || $d < $best} {
      set reset_cell $inst
      set best $d
    }
  }
  if {$reset_cell == "NULL"} {
    utl::error FLW 964 "$name: no register on its reset"
  }
  dict set nets RESET_B [[$reset_cell findITerm RESET_B] getNet]

  # the nearest stretch of fill cells, one row tall, that takes the scan
  # flip-flop; sites that hold no fill are left alone, since a keep-out or a
  # halo may empty them
  set width [$twin getWidth]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set window [expr {60 * [$block getDbUnitsPerMicron]}]
  set fill_spans [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $target_x) > $window || abs([$box yMin] - $target_y) > $window} {
      continue
    }
    dict lappend fill_spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient]]
  }
  set place "NULL"
  dict for {row_y spans} $fill_spans {
    set runs {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high orient
      if {[llength $runs] > 0 && [lindex $runs end 1] == $low} {
        lset runs end 1 $high
      } else {
        lappend runs [list $low $high $orient]
      }
    }
    foreach run $runs {
      lassign $run low high orient
      if {$high - $low < $width} {
        continue
      }
      set x [expr {max($low, min($high - $width, $target_x))}]
      # back to the fill cells' grid
      set x [expr {$low + (($x - $low) / $site) * $site}]
      set d [expr {abs($x - $target_x) + abs($row_y - $target_y)}]
      if {$place == "NULL" || $d < [lindex $place 0]} {
        set place [list $d $x $row_y $orient]
      }
    }
  }
  if {$place == "NULL"} {
    utl::error FLW 965 "$name: no stretch of fill of [expr {$width / 1000.0}] um within 60 um of its inputs"
  }
  lassign $place d x y orient

  # fill cells under the new flip-flop make way
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == $y && [$box xMax] > $x && [$box xMin] < $x + $width} {
      lappend displaced [plain_name $inst]
      odb::dbInst_destroy $inst
    }
  }

  set inst [odb::dbInst_create $block $twin [flat_name $name]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # its nets: the data inputs', its chain's and a new one for its output
  set q [odb::dbNet_create $block [flat_name [dict get $net_names Q]]]
  dict set nets Q $q
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  $successor_pin disconnect
  $successor_pin connect $q
  foreach net [dict values $nets] {
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
  lappend added $inst

  report_line [format "added %s (%s) at %.2f %.2f %s, %.2f um from its inputs" $name [$twin getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient [expr {$d / 1000.0}]]
  report_line "  chain: after [plain_name $predecessor], before [plain_name [$successor_pin getInst]]"
  dict for {pin net} $nets {
    report_line "  $pin: [plain_name $net]"
  }
}
global_connect

# Every other cell is locked, so that the legalizer moves only new cells.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  report_line [format "placed %s at %.2f %.2f" [plain_name $inst] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
filler_placement $fill_masters
global_connect

# the touched nets are routed again from scratch
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose

set route_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters && [lsearch -exact $displaced [plain_name $inst]] >= 0} {
    utl::warn FLW 966 "fill cell name [plain_name $inst] used again"
  }
}
report_line "displaced fill cells: [llength $displaced]"
foreach name $displaced {
  report_line "  $name"
}
report_line "touched nets: [llength $touched]"
foreach net $touched {
  report_line "  [plain_name $net]"
}

# scan chains traced from their first scan input to the last flip-flop,
# through the buffers, inverters and delay cells of repair
proc scan_load {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "SCD"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 8} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          set next [scan_load [$output getNet] [expr {$depth + 1}]]
          if {$next != "NULL"} {
            return $next
          }
        }
      }
    }
  }
  return "NULL"
}

set chains [open $::env(ECO_SCAN_REPORT) w]
puts $chains [format "%-6s %-10s %-5s %7s  %-22s %-22s %s" chain clock edge length input output last]
set start [open $::env(ECO_START_SCAN_REPORT)]
gets $start
while {[gets $start line] >= 0} {
  if {![string is integer -strict [lindex $line 0]]} {
    puts $chains $line
    continue
  }
  lassign $line chain clock edge length input output last
  set net [[$cell_of($input) findITerm p2c] getNet]
  set count 0
  set final ""
  while 1 {
    set next [scan_load $net 0]
    if {$next == "NULL"} {
      break
    }
    incr count
    set final [plain_name $next]
    if {[lsearch -exact $added $next] >= 0} {
      report_line "$final: chain $chain, position $count from the scan input"
    }
    set net [[$next findITerm Q] getNet]
  }
  if {$count != $length} {
    report_line "chain $chain: $count flip-flops, $length before"
  }
  puts $chains [format "%-6d %-10s %-5s %7d  %-22s %-22s %s" $chain $clock $edge $count $input $output $final]
}
close $start
close $chains

# timing of the new registers' paths on extracted wiring
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
foreach corner {slow fast} {
  foreach inst $added {
    report_checks -corner $corner -path_delay max -to [$inst findITerm D] -format end
    report_checks -corner $corner -path_delay min -to [$inst findITerm D] -format end
    report_checks -corner $corner -path_delay min -to [$inst findITerm SCD] -format end
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
close $report

write_db $::env(ECO_DB)
