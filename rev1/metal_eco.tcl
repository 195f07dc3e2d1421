# metal-only change on release 2.0's final database: a spare multiplexer takes
# over the next-state logic of one ring shift register bit, with the load term
# of a model bit as its capture value. Every cell keeps its place and master;
# only the nets of the pins that change are routed again.
source $::env(FLOW_REPO)/flow/load_layout.tcl
read_sdc $::env(ECO_SDC)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set max_fanout $::env(ECO_MAX_FANOUT)

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc report_line {text} {
  puts $::report $text
  utl::info FLW 970 $text
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 971 "[llength $found] cells match $pattern, one expected"
  }
  return [lindex $found 0]
}

# The net that the register's next-state logic drives: back from the D pin
# through the delay cells and buffers that repair inserted, to the first cell
# of logic.
proc logic_head {register} {
  set net [[$register findITerm D] getNet]
  while 1 {
    set source [driver $net]
    if {$source == "NULL"} {
      utl::error FLW 972 "[plain_name $net] has no driver"
    }
    if {![regexp $::env(ECO_REPEATERS) [[[$source getInst] getMaster] getName]]} {
      return $net
    }
    set net [input_net [$source getInst]]
  }
}

# up through buffers and delay cells to the first cell of another kind
proc origin {net} {
  while 1 {
    set source [driver $net]
    if {$source == "NULL"} {
      return "NULL"
    }
    if {![regexp $::env(ECO_REPEATERS) [[[$source getInst] getMaster] getName]]} {
      return [$source getInst]
    }
    set net [input_net [$source getInst]]
  }
}

# the logic's inputs by what drives them: the select pad, the register named,
# or anything else
proc classify {logic select_pad data_register} {
  set roles [dict create]
  foreach iterm [$logic getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    set from [origin [$iterm getNet]]
    if {$from != "NULL" && [plain_name $from] == $select_pad} {
      dict lappend roles select $iterm
    } elseif {$from != "NULL" && [string match $data_register [plain_name $from]]} {
      dict lappend roles data $iterm
    } else {
      dict lappend roles term $iterm
    }
  }
  return $roles
}

proc role {roles name logic} {
  if {![dict exists $roles $name] || [llength [dict get $roles $name]] != 1} {
    utl::error FLW 973 "[plain_name $logic]: no single $name input"
  }
  return [lindex [dict get $roles $name] 0]
}

# objects of the change
set target [find_register $::env(ECO_TARGET)]
set model [find_register $::env(ECO_MODEL)]
set head [logic_head $target]
set old_output [driver $head]
set old_logic [$old_output getInst]
set roles [classify $old_logic $::env(ECO_SELECT_PAD) $::env(ECO_TARGET_DATA)]
set select_pin [role $roles select $old_logic]
set data_pin [role $roles data $old_logic]
if {[dict exists $roles term]} {
  utl::error FLW 974 "[plain_name $old_logic] has inputs other than the select and the data"
}

set model_logic [[driver [logic_head $model]] getInst]
set model_roles [classify $model_logic $::env(ECO_SELECT_PAD) $::env(ECO_MODEL_DATA)]
role $model_roles select $model_logic
role $model_roles data $model_logic
set term_net [[role $model_roles term $model_logic] getNet]

report_line "target [plain_name $target], next state from [plain_name $old_logic] ([[$old_logic getMaster] getName]) on [plain_name $head]"
report_line "model [plain_name $model], load term [plain_name $term_net] from [plain_name $model_logic] ([[$model_logic getMaster] getName])"

# The select is taken on the old logic's branch or a buffer before it, below
# the fanout limit, and never before a delay cell, so that the hold delay of
# the select pad's path stays in front of the new pin.
set select_net [$select_pin getNet]
while {[loads $select_net] >= $max_fanout} {
  set source [driver $select_net]
  if {$source == "NULL" || ![regexp $::env(ECO_BUFFERS) [[[$source getInst] getMaster] getName]]} {
    utl::error FLW 975 "[plain_name [$select_pin getNet]]: no buffered branch of the select below $max_fanout loads"
  }
  set select_net [input_net [$source getInst]]
}
set data_net [$data_pin getNet]
foreach {name net} [list select $select_net data $data_net term $term_net] {
  report_line [format "%s: %s, %d loads before the change" $name [plain_name $net] [loads $net]]
}

# the free spare of the kind nearest to the target and its sources
set anchors [list $target [origin $data_net] $model_logic [[driver $select_net] getInst]]
set target_x 0
set target_y 0
foreach anchor $anchors {
  lassign [$anchor getLocation] x y
  incr target_x $x
  incr target_y $y
}
set target_x [expr {$target_x / [llength $anchors]}]
set target_y [expr {$target_y / [llength $anchors]}]

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return 0
  }
  set source [driver $net]
  return [expr {$source != "NULL" && [regexp {^sg13g2_tie} [[[$source getInst] getMaster] getName]]}]
}

set spare "NULL"
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_SPARE) [plain_name $inst]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tied $iterm]} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set free 0
    }
  }
  lassign [$inst getLocation] x y
  set d [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$free && ($spare == "NULL" || $d < $best)} {
    set spare $inst
    set best $d
  }
}
if {$spare == "NULL"} {
  utl::error FLW 976 "no free spare matches $::env(ECO_SPARE)"
}
set dbu [$block getDbUnitsPerMicron]
report_line [format "spare %s (%s), %.1f um from the centre of the target and its sources" [plain_name $spare] \
  [[$spare getMaster] getName] [expr {double($best) / $dbu}]]

# timing of the target's next state, before and after the edit, on placement
# estimates of every net
proc edit_timing {stage} {
  estimate_parasitics -placement
  foreach {corner delay} {fast min slow min slow max} {
    set path [lindex [find_timing_paths -to [$::target findITerm D] -path_delay $delay -corner $corner] 0]
    if {$path == ""} {
      utl::error FLW 977 "no timing path to the target's D pin"
    }
    report_line [format "%s, %s %s: slack %.3f ns to [plain_name $::target]/D" $stage $corner \
      [expr {$delay == "min" ? "hold" : "setup"}] [get_property $path slack]]
    set ::slack($stage,$corner,$delay) [get_property $path slack]
  }
}

edit_timing "before"

source $::env(FLOW_REPO)/flow/layers.tcl
global_route -start_incremental

# the edit: the old logic's output is left open, and the spare's inputs come
# off their tie nets. The spare and its tie nets keep the flow's dont_touch
# marks afterwards.
set touched [list $head $select_net $data_net $term_net]
set pins [dict create A0 $term_net A1 $data_net S $select_net]
foreach iterm [$spare getITerms] {
  if {[dict exists $pins [[$iterm getMTerm] getName]] && [lsearch -exact $touched [$iterm getNet]] < 0} {
    lappend touched [$iterm getNet]
  }
}
set marked [list $spare]
foreach net $touched {
  if {[$net isDoNotTouch]} {
    lappend marked $net
  }
}
foreach object $marked {
  $object setDoNotTouch false
}
foreach iterm [$spare getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[dict exists $pins $pin]} {
    $iterm disconnect
    $iterm connect [dict get $pins $pin]
    report_line "  [plain_name $spare]/$pin: [plain_name [dict get $pins $pin]]"
  }
}
$old_output disconnect
[$spare findITerm X] connect $head
report_line "  [plain_name $spare]/X: [plain_name $head], [plain_name $old_logic]/[[$old_output getMTerm] getName] left open"
foreach object $marked {
  $object setDoNotTouch true
}

edit_timing "after"

# electrical limits of the touched nets, worst over both corners, on the
# same estimates
set limits_failed 0
foreach net $touched {
  set source [driver $net]
  if {$source == "NULL"} {
    continue
  }
  set driver_pin [get_pins [plain_name [$source getInst]]/[[$source getMTerm] getName]]
  set slew [get_property $driver_pin slew_max]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] slew_max])}]
    }
  }
  set load [get_property [get_property $driver_pin net] capacitance]
  set verdict PASS
  if {[loads $net] > $max_fanout || $slew > $::env(ECO_MAX_SLEW) || $load > $::env(ECO_MAX_CAPACITANCE)} {
    set verdict FAIL
    incr limits_failed
  }
  report_line [format "%s %s: %d loads (limit %d), slew %.3f ns (%s), %.4f pF (%s)" $verdict [plain_name $net] \
    [loads $net] $max_fanout $slew $::env(ECO_MAX_SLEW) $load $::env(ECO_MAX_CAPACITANCE)]
}
if {min($::slack(after,fast,min), $::slack(after,slow,min), $::slack(after,slow,max)) < 0 || $limits_failed} {
  utl::error FLW 978 "the edit fails its timing or limits before routing"
}
if {[info exists ::env(ECO_SCRATCH)]} {
  close $report
  exit
}

# the touched nets are routed again from scratch; the antenna rule is met by
# the router's layer choice alone, since a diode would be a new cell
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {[check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log] > 0} {
  utl::error FLW 979 "antenna violations on the changed wiring"
}

report_line "touched nets: [llength $touched]"
foreach net $touched {
  report_line "  [plain_name $net]"
}

# scan chains traced again on the changed layout, from their first scan
# input to the last flip-flop through the buffers, inverters and delay cells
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
  set net [[[$block findInst $input] findITerm p2c] getNet]
  set count 0
  set final ""
  while 1 {
    set next [scan_load $net 0]
    if {$next == "NULL"} {
      break
    }
    incr count
    set final [plain_name $next]
    set net [[$next findITerm Q] getNet]
  }
  if {$count != $length} {
    report_line "chain $chain: $count flip-flops, $length before"
  }
  puts $chains [format "%-6d %-10s %-5s %7d  %-22s %-22s %s" $chain $clock $edge $count $input $output $final]
}
close $start
close $chains

close $report

write_db $::env(ECO_DB)
