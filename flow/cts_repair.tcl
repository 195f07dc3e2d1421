# The select delay and out_clk's multiplexer take the clock from the pad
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
set taps [list [$clock_select findITerm S] [$first_stage findITerm A]]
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
  [get_pins "[$clock_select getName]/S"] [get_pins "[$first_stage getName]/A"]] \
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
