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
