# The output data's lag behind out_clk inside the chip, at the output pads' core
# pins, against the specification's window for each edge of bunch_clk: at least
# 2.80 ns (rising) and 2.42 ns (falling) at the fast corner, at most 6.38 ns
# (rising) and 5.01 ns (falling) at the slow one, for every out_data bit. Then
# the margin by which each data register's new value settles at its output
# multiplexer before the select turns to it, which must not be negative.
#
#   CHECK_DEF=layout.def CHECK_CORNER=fast|slow [CHECK_SPEF=corner.spef] openroad -no_init -exit scripts/lag_window.tcl
#
# Optional: CHECK_SDC (default constraints/gravina_pda.sdc, read in func mode),
# CHECK_LEFS and CHECK_LIBS in place of the kit's views of the corner. Without
# CHECK_SPEF the parasitics are estimated from the placement.

proc fail {message} {
  puts "FAIL lag window: $message"
  exit 1
}

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set value $::env($name)
  } elseif {$default ne ""} {
    set value $default
  } else {
    fail "$name is not set"
  }
  foreach file $value {
    if {![file readable $file]} {
      fail "$name: cannot read $file"
    }
  }
  return $value
}

if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) ni {slow fast}} {
  fail "CHECK_CORNER is not slow or fast"
}
set corner $::env(CHECK_CORNER)

# views of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set lefs [lmap name {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} { string cat $platform/$name.lef }]
if {$corner eq "slow"} {
  set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
  set memory_corner slow_1p08V_125C
} else {
  set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
  set memory_corner fast_1p32V_m55C
}
foreach memory $memories {
  lappend lefs $kit/sg13g2_sram/lef/$memory.lef
  lappend libs $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
set lefs [input CHECK_LEFS $lefs]
set libs [input CHECK_LIBS $libs]
set def [input CHECK_DEF]
set sdc [input CHECK_SDC constraints/gravina_pda.sdc]

# design
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
if {[catch {read_def $def} message]} {
  fail "cannot read $def: $message"
}
set ::MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [get_clocks bunch_clk]

# The window's figures already hold the on-chip variation of the pads and of
# the lag, so the lag is measured without derates.
unset_timing_derate

# parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef [input CHECK_SPEF]
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated} $annotation]} {
    fail "cannot read the parasitic annotation report: $annotation"
  }

  # The sign-off extraction leaves out the ports' nets between the pads and
  # their bond pads, which carry no path of the core. Open outputs, such as
  # those of spare cells, have no net to extract.
  set missing {}
  foreach driver [split $annotation \n] {
    set driver [string trim $driver]
    if {$driver eq "" || [string match Found* $driver] || [string first / $driver] < 0 || [string match */pad $driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    lappend missing $driver
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] nets have no parasitics in $spef, such as the one driven by [lindex $missing 0]"
  }
  set basis "extracted parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set basis "an estimate from placement parasitics, before the clock tree and routing are final"
}
sta::worst_slack_cmd max

# The core pin of the pad that drives a port, or the port itself where no pad does.
proc pad_input {port} {
  set name [get_full_name $port]
  set terminal [[ord::get_db_block] findBTerm $name]
  if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
    fail "port $name is not in the layout"
  }
  foreach pin [[$terminal getNet] getITerms] {
    set cell [$pin getInst]
    if {[$cell findITerm c2p] ne "NULL"} {
      return [get_pins [$cell getName]/c2p]
    }
  }
  return [sta::get_port_pin $port]
}

# {edge {transition {early late}}} of bunch_clk's arrivals as a clock at a pin, in ns
proc clock_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ bunch_clk ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> edge]} {
            continue
          }
          set time [sta::time_sta_ui [$path arrival]]
          set key [list $edge $transition $side]
          if {![dict exists $found $key]} {
            dict set found $key $time
          } elseif {$side eq "min"} {
            dict set found $key [expr {min([dict get $found $key], $time)}]
          } else {
            dict set found $key [expr {max([dict get $found $key], $time)}]
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

set clock_pin [pad_input [get_ports out_clk]]
set clock [clock_arrivals $clock_pin]
foreach {edge transition} {^ rise v fall} {
  foreach side {min max} {
    if {![dict exists $clock [list $edge $transition $side]]} {
      fail "bunch_clk does not reach [get_full_name $clock_pin] as a clock on its [expr {$edge eq "^" ? "rising" : "falling"}] edge"
    }
  }
}

# The output multiplexers are the constraints' own (the hold exception through
# their data inputs), and each one's out_data bit is the port that it reaches.
set muxes {}
foreach data_pin [get_pins -quiet -hierarchical {*u_ddr_*u_mux/A1}] {
  set mux [get_full_name [get_cells -of_objects $data_pin]]
  foreach endpoint [get_fanout -from [get_pins $mux/X] -endpoints_only -flat] {
    if {[$endpoint is_top_level_port] && [string match out_data* [get_full_name $endpoint]]} {
      dict set muxes [get_full_name $endpoint] $mux
    }
  }
}

# The select's join gates are the cells ahead of a select input that bunch_clk
# reaches as a clock on more than one input.
set joins {}
foreach mux [lsort -unique [dict values $muxes]] {
  foreach cell [get_fanin -to [get_pins $mux/S] -only_cells -flat] {
    if {[catch {get_full_name $cell} name] || [dict exists $joins $name]} {
      continue
    }
    set clocked {}
    set output ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        set output $pin
      } elseif {[dict size [clock_arrivals $pin]] > 0} {
        lappend clocked $pin
      }
    }
    if {[llength $clocked] > 2} {
      fail "bunch_clk reaches [llength $clocked] inputs of $name, which is no join of two taps"
    }
    if {[llength $clocked] == 2} {
      dict set joins $name [list $output {*}$clocked]
    }
  }
}

# A join gate's rising edge comes from the chain's end and its falling edge
# from an earlier tap, provided that the tap changes first on both edges. Each
# edge is then measured through its own input.
set data_edges {}
set select_edges {}
dict for {join pins} $joins {
  lassign $pins output first second
  set first_arrivals [clock_arrivals $first]
  set second_arrivals [clock_arrivals $second]
  foreach arrivals [list $first_arrivals $second_arrivals] {
    foreach key {{^ rise min} {^ rise max} {v fall min} {v fall max}} {
      if {![dict exists $arrivals $key]} {
        fail "bunch_clk does not reach both inputs of $join on both edges"
      }
    }
  }
  if {[dict get $first_arrivals {^ rise max}] > [dict get $second_arrivals {^ rise max}]} {
    set chain_end $first
    set tap $second
  } else {
    set chain_end $second
    set tap $first
  }
  dict set joins $join [list $output $chain_end $tap]
  foreach {edge transition} {^ rise v fall} {
    set lead [expr {[dict get [clock_arrivals $chain_end] [list $edge $transition min]]
      - [dict get [clock_arrivals $tap] [list $edge $transition max]]}]
    puts [format "join gate %s: the tap (%s) leads the chain's end (%s) by %.3f ns at least on the %s edge" \
      $join [get_property $tap lib_pin_name] [get_property $chain_end lib_pin_name] $lead $transition]
    if {$lead <= 0} {
      fail "the select delay's tap does not change before the chain's end on the $transition edge"
    }
  }
}
foreach {edge dropped} {^ 2 v 1} {
  dict for {join pins} $joins {
    set_disable_timing -from [get_property [lindex $pins $dropped] lib_pin_name] \
      -to [get_property [lindex $pins 0] lib_pin_name] [get_cells $join]
  }
  sta::worst_slack_cmd max
  foreach port [get_ports out_data*] {
    dict set data_edges [get_full_name $port] $edge [clock_arrivals [pad_input $port]]
  }
  dict for {port mux} $muxes {
    dict set select_edges $port $edge [clock_arrivals [get_pins $mux/S]]
  }
  dict for {join pins} $joins {
    unset_disable_timing -from [get_property [lindex $pins $dropped] lib_pin_name] \
      -to [get_property [lindex $pins 0] lib_pin_name] [get_cells $join]
  }
}
sta::worst_slack_cmd max

puts "lag of out_data behind out_clk at the $corner corner, at the pads' core pins, $basis, without derates"
set bounds [dict create fast {^ 2.80 v 2.42} slow {^ 6.38 v 5.01}]
set failed 0
set worst ""
set worst_edge ""
set worst_margin ""
foreach port [get_ports out_data*] {
  set pin [pad_input $port]
  set data [clock_arrivals $pin]
  set lags {}
  foreach {edge transition} {^ rise v fall} {
    if {[dict exists $data_edges [get_full_name $port] $edge]} {
      set data [dict get $data_edges [get_full_name $port] $edge]
    }
    set early {}
    set late {}
    foreach change {rise fall} {
      if {[dict exists $data [list $edge $change min]]} {
        lappend early [dict get $data [list $edge $change min]]
        lappend late [dict get $data [list $edge $change max]]
      }
    }
    if {![llength $early]} {
      puts "FAIL [get_full_name $port]: the $edge edge of bunch_clk does not reach [get_full_name $pin] as a clock"
      set bad 1
      continue
    }
    set low [expr {[tcl::mathfunc::min {*}$early] - [dict get $clock [list $edge $transition max]]}]
    set high [expr {[tcl::mathfunc::max {*}$late] - [dict get $clock [list $edge $transition min]]}]
    lappend lags [format "%s %.3f to %.3f ns" $edge $low $high]
    set bound [dict get $bounds $corner $edge]
    set margin [expr {$corner eq "fast" ? $low - $bound : $bound - $high}]
    if {$worst_margin eq "" || $margin < $worst_margin} {
      set worst_margin $margin
      set worst [expr {$corner eq "fast" ? $low : $high}]
      set worst_edge $edge
    }
    if {$margin < 0} {
      set bad 1
    }
  }
  set bad [expr {[info exists bad] && $bad}]
  puts "[expr {$bad ? "FAIL" : "PASS"}] [get_full_name $port]: [join $lags {, }]"
  incr failed $bad
  unset -nocomplain bad
}
if {$worst eq ""} {
  fail "no out_data bit is reached by bunch_clk, $def"
}
set edge_name [expr {$worst_edge eq "^" ? "rising" : "falling"}]
if {$corner eq "fast"} {
  set verdict [format "least lag %.3f ns on the %s edge, at least %.2f ns at the fast corner" \
    $worst $edge_name [dict get $bounds fast $worst_edge]]
} else {
  set verdict [format "largest lag %.3f ns on the %s edge, at most %.2f ns at the slow corner" \
    $worst $edge_name [dict get $bounds slow $worst_edge]]
}
if {$failed} {
  puts "FAIL lag window: $verdict, $failed bits outside, $def"
} else {
  puts "PASS lag window: $verdict, $def"
}

# Latest arrival at a pin of the data launched on an edge of bunch_clk by the
# register of a clock pin. A data path's tag names the last pin that its clock
# path shares with others, which must lie on that register's own clock path.
proc data_arrival {pin edge clock_pin} {
  set clock_path {}
  foreach vertex [[get_pins $clock_pin] vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        foreach path_pin [[$paths next] pins] {
          lappend clock_path [string map {\\ {}} [get_full_name $path_pin]]
        }
      }
      $paths finish
    }
  }
  set latest ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ bunch_clk ([v^]) clk_src \S+ crpr_pin (\S+)} [$path tag] -> launch leaf]
            && $launch eq $edge && [string map {\\ {}} $leaf] in $clock_path} {
          set time [sta::time_sta_ui [$path arrival]]
          if {$latest eq "" || $time > $latest} {
            set latest $time
          }
        }
      }
      $paths finish
    }
  }
  return $latest
}

# The constraints take the data registers' own hold to out_data as false,
# because a register's new value reaches its multiplexer input while that
# input is deselected. Here each value must settle before the select turns to
# its input, the latest data against the earliest select of the same edge.
puts "data before select at the $corner corner: margin from each data register's new value at its multiplexer input to the select turning to that input"
set unproved 0
set least ""
foreach port [get_ports out_data*] {
  set name [get_full_name $port]
  if {![dict exists $muxes $name]} {
    puts "FAIL $name: no output multiplexer (u_ddr_*/u_mux) drives it"
    incr unproved
    continue
  }
  set mux [dict get $muxes $name]
  set prefix [string range $mux 0 [string last / $mux]]
  set margins {}
  set bad 0
  foreach {edge transition input} {^ rise A1 v fall A0} {
    set edge_name [expr {$edge eq "^" ? "rising" : "falling"}]
    set pin [get_pins $mux/$input]
    set starts [get_fanin -to $pin -startpoints_only -flat]
    if {[llength $starts] != 1} {
      lappend margins "$input is reached from [llength $starts] startpoints, not from one register"
      set bad 1
      continue
    }
    set clock_pin [get_full_name [lindex $starts 0]]
    set register [string range $clock_pin 0 [string last / $clock_pin]-1]
    if {[string first $prefix $register] == 0} {
      set register [string range $register [string length $prefix] end]
    }
    set data [data_arrival $pin $edge $clock_pin]
    set select [dict get $select_edges $name $edge]
    if {$data eq ""} {
      lappend margins "$register launches nothing on the $edge_name edge that reaches $input"
      set bad 1
      continue
    }
    if {![dict exists $select [list $edge $transition min]]} {
      lappend margins "the select does not [expr {$edge eq "^" ? "rise" : "fall"}] after the $edge_name edge"
      set bad 1
      continue
    }
    set margin [expr {[dict get $select [list $edge $transition min]] - $data}]
    lappend margins [format "%s %.3f ns %s the select %s" $register [expr {abs($margin)}] \
      [expr {$margin < 0 ? "after" : "before"}] [expr {$edge eq "^" ? "rises" : "falls"}]]
    if {$least eq "" || $margin < [lindex $least 0]} {
      set least [list $margin $name $edge_name]
    }
    if {$margin < 0} {
      set bad 1
    }
  }
  puts "[expr {$bad ? "FAIL" : "PASS"}] $name: [join $margins {, }]"
  incr unproved $bad
}
if {$least eq ""} {
  puts "FAIL data before select: no margin measured at the $corner corner, $def"
  exit 1
}
lassign $least margin port edge_name
if {$unproved} {
  puts [format "FAIL data before select: %d bits unproved, least margin %.3f ns (%s, %s edge) at the %s corner, %s" \
    $unproved $margin $port $edge_name $corner $def]
  exit 1
}
puts [format "PASS data before select: least margin %.3f ns (%s, %s edge) at the %s corner, %s" \
  $margin $port $edge_name $corner $def]
exit [expr {$failed > 0}]
