# At 7.407 ns a memory's read data reaches its read registers too late with
# the clocks that the tree builder gives (up to 6.8 ns of clock-to-output on
# the queue banks and 7.0 ns on the frame buffer at the slow corner), so each memory's core clock is made to lead its read
# registers' clock. The read registers keep their clock. The memory's clock
# comes from its gate through one buffer in place of the gate's own subtree,
# and the gate then takes an earlier net of the core tree until the lead
# reaches its aim. The input paths into the memory pay for the lead, and the
# timing repair that follows sees it.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set ::macro_lead_aims $::env(MACRO_LEAD_AIMS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# clock pins of the registers that a memory's read data reaches
proc read_clock_pins {macro side} {
  set pins {}
  set outputs [get_pins -quiet "[$macro getName]/${side}_DOUT*"]
  foreach end [get_fanout -from $outputs -endpoints_only] {
    set clock [get_pins -quiet "[get_full_name [get_cells -of_objects $end]]/CLK"]
    if {$clock ne ""} {
      lappend pins $clock
    }
  }
  return [lsort -unique $pins]
}

# the earliest read register's arrival less the memory's, both late at the
# slow corner
proc macro_lead {clock_pin read_pins} {
  set earliest 1e9
  foreach pin $read_pins {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  return [expr {$earliest - [get_property $clock_pin arrival_max_rise]}]
}

proc remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

estimate_parasitics -placement
set fanout_limit $::env(MACRO_LEAD_FANOUT_LIMIT)
set count 0
set removed 0
set macros {}
foreach inst [$block getInsts] {
  if {[dict exists $::macro_lead_aims [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set aim [dict get $::macro_lead_aims [[$macro getMaster] getName]]
  set side A
  set clock_iterm [$macro findITerm ${side}_CLK]
  set read_pins [read_clock_pins $macro $side]
  if {[llength $read_pins] == 0} {
    utl::error FLW 960 "[$macro getName]: no read register on ${side}_DOUT"
  }
  set clock_pin [sta_pin $clock_iterm]
  set before [macro_lead $clock_pin $read_pins]

  # the gate above the memory's subtree
  set net [$clock_iterm getNet]
  set driver [driver_of $net]
  while {$driver ne "" && [is_tree_cell [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    utl::error FLW 961 "[$macro getName]: no clock gate above ${side}_CLK"
  }
  set gate [$driver getInst]
  set gate_output [$driver getNet]

  # one buffer beside the gate drives the memory's clock and self-test clock;
  # a memory that has its buffer from an earlier pass keeps it
  set clock_driver [driver_of [$clock_iterm getNet]]
  if {$clock_driver ne "" && [string match macro_clock_buffer* [[$clock_driver getInst] getName]]} {
    set lead $before
    set buffered $before
  } else {
    set memory_pins [list $clock_iterm [$macro findITerm ${side}_BIST_CLK]]
    set leaves {}
    foreach iterm $memory_pins {
      lappend leaves [$iterm getNet]
    }
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer$count]
    set buffer_net [odb::dbNet_create $block macro_clock$count]
    $buffer_net setSigType CLOCK
    set gate_box [$gate getBBox]
    $buffer setLocation [$gate_box xMax] [$gate_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gate_output
    [$buffer findITerm X] connect $buffer_net
    set macro_kept [$macro isDoNotTouch]
    $macro setDoNotTouch 0
    foreach iterm $memory_pins {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    $macro setDoNotTouch $macro_kept
    $buffer setDoNotTouch 1
    foreach leaf [lsort -unique $leaves] {
      incr removed [remove_unloaded $leaf]
    }
    incr count
    estimate_parasitics -placement
    set lead [macro_lead $clock_pin $read_pins]
    set buffered $lead
  }

  # the gate on earlier nets of the core tree, one buffer or two inverters at
  # a time, while the lead grows and the net has room under the fanout limit
  set gate_clock [$gate findITerm CLK]
  set kept [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  set best_net [$gate_clock getNet]
  set first $best_net
  set net $best_net
  set inverted 0
  while {$lead < $aim} {
    set tree_driver [driver_of $net]
    if {$tree_driver eq "" || ![is_tree_cell [$tree_driver getInst]]} {
      break
    }
    if {[string match sg13g2_inv_* [[[$tree_driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$tree_driver getInst] findITerm A] getNet]
    if {$inverted || [llength [$net getITerms]] - 1 >= $fanout_limit} {
      continue
    }
    $gate_clock disconnect
    $gate_clock connect $net
    estimate_parasitics -placement
    set trial [macro_lead $clock_pin $read_pins]
    if {$trial <= $lead} {
      $gate_clock disconnect
      $gate_clock connect $best_net
      break
    }
    set lead $trial
    set best_net $net
  }
  $gate setDoNotTouch $kept
  if {$best_net ne $first} {
    incr removed [remove_unloaded $first]
  }
  estimate_parasitics -placement
  set lead [macro_lead $clock_pin $read_pins]
  if {$lead < $aim} {
    utl::warn FLW 964 "[$macro getName]: lead [format %.3f $lead] ns under its aim of [format %.2f $aim] ns"
  }
  utl::info FLW 962 "[$macro getName]: lead [format %.3f $before] ns, [format %.3f $buffered] ns with one buffer,\
    [format %.3f $lead] ns with the gate on [$best_net getName] (aim [format %.2f $aim] ns)"
}
utl::info FLW 963 "$count memory clocks on buffers of their own; $removed tree buffers without load removed"
