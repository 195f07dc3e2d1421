# The select delay's gate and out_clk's multiplexer take the clock from the pad
# through one buffer of their own, ahead of the tree. The lag then counts from
# one point, and the tree's levels, early and late, stay out of it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  if {$inst_name eq $::env(CLOCK_SELECT)} {
    set clock_select $inst
  } elseif {$inst_name eq $::env(SELECT_DELAY_INPUT)} {
    set first_stage $inst
  } elseif {$inst_name eq $::env(CLOCK_PAD)} {
    set clock_pad $inst
  }
}
set root [[$clock_pad findITerm p2c] getNet]
set taps [list [$clock_select findITerm S] [$first_stage findITerm $::env(SELECT_DELAY_INPUT_PIN)]]
set leaves {}
foreach tap $taps {
  lappend leaves [$tap getNet]
  [$tap getInst] setDoNotTouch 0
  $tap disconnect
  $tap connect $root
}

# The core clock's root gate stands beside the clock pad and takes the clock
# straight from it, so the gated tree starts where the clock enters and its
# insertion does not stack on the free tree's.
set root_gate [$block findInst $::env(CORE_ROOT_GATE)]
if {$root_gate eq "NULL"} {
  utl::error FLW 943 "no root gate $::env(CORE_ROOT_GATE)"
}
set gate_clock [$root_gate findITerm CLK]
lappend leaves [$gate_clock getNet]
$root_gate setDoNotTouch 0
$gate_clock disconnect
$gate_clock connect [[[$block findInst $::env(CORE_CLOCK_PAD)] findITerm p2c] getNet]
$root_gate setDoNotTouch 1

# tree buffers left with no load go
set removed 0
foreach leaf [lsort -unique $leaves] {
  while {$leaf != "NULL" && [llength [$leaf getITerms]] == 1} {
    set buffer [[lindex [$leaf getITerms] 0] getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    incr removed
    set leaf $input
  }
}
utl::info FLW 942 "$removed tree buffers without load removed"
set box [$clock_select getBBox]
set location [list [expr {[$box xMin] / 1000.0 - 20}] [expr {[$box yMin] / 1000.0}]]
insert_buffer -buffer_cell $::env(OUTPUT_CLOCK_DRIVER) -load_pins [list \
  [get_pins "[$clock_select getName]/S"] [get_pins "[$first_stage getName]/$::env(SELECT_DELAY_INPUT_PIN)"]] \
  -location $location -buffer_name output_clock -net_name output_clock
foreach tap $taps {
  [$tap getInst] setDoNotTouch 1
  set net [$tap getNet]
}
foreach driver [$net getITerms] {
  if {[$driver isOutputSignal]} {
    [$driver getInst] setDoNotTouch 1
    utl::info FLW 941 "output stage clock [[$driver getInst] getName] on [$root getName]"
  }
}

# A gate behind a unit's gate sits at a leaf of the unit's tree and has a tree
# of its own below, so its registers arrived a whole subtree after the unit's
# own (0.8 ns in run r24, over the insertion limit). Such gates take the unit
# gate's output through a buffer of their own, placed beside the unit gate.
proc gate_above {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::env(CLOCK_GATE_CELL)} {
      return [list $inst $inverted]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return {}
    }
    if {[string match *inv* $master]} {
      set inverted [expr {!$inverted}]
    }
  }
}

set children [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL) || $inst eq $root_gate} {
    continue
  }
  set above [gate_above [$inst findITerm CLK]]
  if {[llength $above] == 0 || [lindex $above 0] eq $root_gate} {
    continue
  }
  lassign $above parent inverted
  if {$inverted} {
    utl::error FLW 947 "[$inst getName] takes an inverted clock from [$parent getName]"
  }
  dict lappend children [$parent getName] $inst
}

set buffer_master [[ord::get_db] findMaster $::env(GATE_CLOCK_BUFFER)]
set leaves {}
set count 0
dict for {parent_name gates} $children {
  set parent [$block findInst $parent_name]
  set parent_box [$parent getBBox]
  set output [[$parent findITerm GCLK] getNet]
  set gates [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $gates]
  for {set first 0} {$first < [llength $gates]} {incr first $::env(GATE_CLOCK_FANOUT)} {
    set net [odb::dbNet_create $block gate_clock$count]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master gate_clock_buffer$count]
    incr count
    $buffer setLocation [$parent_box xMax] [$parent_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $net
    foreach gate [lrange $gates $first [expr {$first + $::env(GATE_CLOCK_FANOUT) - 1}]] {
      set clock_pin [$gate findITerm CLK]
      lappend leaves [$clock_pin getNet]
      $gate setDoNotTouch 0
      $clock_pin disconnect
      $clock_pin connect $net
    }
    $buffer setDoNotTouch 1
  }
}

# tree buffers left with no load go
set removed 0
foreach leaf [lsort -unique $leaves] {
  while {$leaf != "NULL" && [llength [$leaf getITerms]] == 1} {
    set buffer [[lindex [$leaf getITerms] 0] getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    incr removed
    set leaf $input
  }
}
utl::info FLW 948 "[dict size $children] unit gates drive [llength [concat {*}[dict values $children]]] gates\
  through $count buffers; $removed tree buffers without load removed"

# Units whose registers still arrive late take their clock from an earlier
# net of the root gate's tree, two inverters or one buffer at a time, until
# the latest of them is under INSERTION_AIM. The aim is on the rising edge;
# the clock pad's output falls about 0.8 ns after it rises at the slow
# corner, which the insertion limit counts as well.
proc clock_loads {output} {
  set found {}
  set nets [list [$output getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $::env(CLOCK_GATE_CELL)} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend found [get_pins "[$inst getName]/[[$pin getMTerm] getName]"]
      }
    }
  }
  return $found
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

estimate_parasitics -placement
set units {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL) || $inst eq $root_gate} {
    continue
  }
  set above [gate_above [$inst findITerm CLK]]
  if {[llength $above] == 0 || [lindex $above 0] ne $root_gate} {
    continue
  }
  set loads [clock_loads [$inst findITerm GCLK]]
  if {[llength $loads] == 0} {
    continue
  }
  lappend units [list [latest_arrival $loads] $inst $loads]
}

# units whose registers extract later than placement estimates them take a
# lower aim
set insertion_extra [expr {[info exists ::env(INSERTION_AIM_EXTRA)] ? $::env(INSERTION_AIM_EXTRA) : {}}]
set advanced 0
set leaves {}
foreach unit [lsort -real -decreasing -index 0 $units] {
  lassign $unit latest inst loads
  # a move adds load to the nets above the units after it, so each unit is
  # measured at its turn
  set latest [latest_arrival $loads]
  set aim $::env(INSERTION_AIM)
  set name [string map {\\ ""} [$inst getName]]
  if {[dict exists $insertion_extra $name]} {
    set aim [expr {$aim - [dict get $insertion_extra $name]}]
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set first $net
  set best $latest
  set best_net $net
  set inverted 0
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  # a net that does not help may be followed by one that does, nearer the root
  while {$best > $aim} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      break
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$inverted || [llength [$net getITerms]] - 1 >= $::env(CLOCK_FANOUT_LIMIT)} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set arrival [latest_arrival $loads]
    if {$arrival < $best} {
      set best $arrival
      set best_net $net
    }
  }
  if {[$clock_pin getNet] ne $best_net} {
    $clock_pin disconnect
    $clock_pin connect $best_net
    estimate_parasitics -placement
  }
  $inst setDoNotTouch $kept
  if {$best_net ne $first} {
    lappend leaves $first
    incr advanced
    utl::info FLW 950 "[$inst getName]: latest register [format %.3f $latest] ns, [format %.3f $best] ns from an\
      earlier net of the tree"
  }
}
set removed 0
foreach leaf [lsort -unique $leaves] {
  while {$leaf != "NULL" && [llength [$leaf getITerms]] == 1} {
    set buffer [[lindex [$leaf getITerms] 0] getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    incr removed
    set leaf $input
  }
}
utl::info FLW 952 "$advanced unit gates take an earlier net of the tree; $removed tree buffers without load removed"

# The tree balances up to the gates alone, so registers on short branches
# arrive early: the free core root beside its pad and a port register far from
# the others. Delay cells at the branch bring them near the mean of their set,
# whose spread sign-off limits for port registers.
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc delay_branch {load_pins probes target name} {
  set count 0
  while {[mean_arrival $probes] < $target} {
    if {$count == $::env(CLOCK_DELAY_LIMIT)} {
      utl::error FLW 944 "$name: $count delay cells leave [format %.3f [mean_arrival $probes]] ns, short of\
        [format %.3f $target] ns"
    }
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $load_pins \
      -buffer_name ${name}_delay$count -net_name ${name}_delay$count
    set net [get_nets -of_objects [lindex $load_pins 0]]
    set_dont_touch [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    estimate_parasitics -placement
    incr count
  }
  utl::info FLW 945 "$name: $count delay cells, [format %.3f [mean_arrival $probes]] ns against\
    [format %.3f $target] ns"
}

set core_pins [all_registers -clock core_clk -clock_pins]
set free_probes {}
foreach inst [[$block findGroup free_core_root] getInsts] {
  if {[$inst findITerm CLK] ne "NULL"} {
    lappend free_probes [get_pins "[$inst getName]/CLK"]
  }
}
set free_loads {}
foreach iterm [[[[$block findInst $::env(CORE_CLOCK_PAD)] findITerm p2c] getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root_gate} {
    lappend free_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
delay_branch $free_loads $free_probes [expr {[mean_arrival $core_pins] - $::env(FREE_ROOT_LEAD)}] free_core_root

# The port registers are those whose data or clock gate enable the ports
# reach in the bunch domain; scan inputs lead to other domains and to the
# output stage's falling-edge registers.
set bunch_pins [dict create]
foreach pin [all_registers -rise_clock bunch_clk -clock_pins] {
  dict set bunch_pins [get_full_name $pin] $pin
}
set port_clocks {}
foreach pin [get_fanout -from [get_ports $::env(CAPTURE_PORTS)] -endpoints_only] {
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set pin_name [lindex [split [get_full_name $pin] /] end]
  if {$pin_name eq "D" && [dict exists $bunch_pins $cell_name/CLK]} {
    lappend port_clocks [dict get $bunch_pins $cell_name/CLK]
  } elseif {$pin_name eq "GATE"} {
    lappend port_clocks [get_pins $cell_name/CLK]
  }
}
set port_clocks [lsort -unique $port_clocks]
if {[llength $port_clocks] == 0} {
  utl::error FLW 946 "no bunch_clk register captures $::env(CAPTURE_PORTS)"
}
set port_mean [mean_arrival $port_clocks]
foreach clock_pin $port_clocks {
  if {[get_property $clock_pin arrival_max_rise] < $port_mean - $::env(PORT_SKEW_AIM)} {
    set name [string map {/ _ \[ _ \] _ \$ _} [get_full_name [get_cells -of_objects $clock_pin]]]
    delay_branch [list $clock_pin] [list $clock_pin] [expr {$port_mean - $::env(PORT_SKEW_AIM)}] $name
  }
}

# further edits of a layout's tree, after the unit gates have moved so that
# none of those moves undoes them, and before timing repair
if {[info exists ::env(CTS_TREE_EDITS_TCL)]} {
  source $::env(CTS_TREE_EDITS_TCL)
}

# port budgets count from the built tree, so the constraints are read again
# before timing repair
set ::clock_tree_built 1
source $::env(CTS_CONSTRAINTS)

# The flow times func, where scan_en is held low. Freed here, the shift paths
# into the scan inputs get hold repair too.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# cells made with odb (the gate clock buffers) get no supply pins of their own
global_connect
