# the flow sources hooks inside a procedure, so shared state is global
set block [ord::get_db_block]
set ::scan_block $block

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# clock domain and edge of a clock net, traced back to a clock pad
set ::scan_clock_pads {}
foreach {count clock} $::env(SCAN_CHAINS) {
  dict set ::scan_clock_pads u_pad_$clock $clock
}
array set ::scan_net_domain {}
proc domain_of {net depth} {
  upvar #0 scan_net_domain net_domain scan_clock_pads clock_pads
  if {[info exists net_domain($net)]} {
    return $net_domain($net)
  }
  set result {}
  set driver [driver_of $net]
  if {$driver != "NULL" && $depth < 40} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set name [plain_name $inst]
    if {[dict exists $clock_pads $name]} {
      set result [list [dict get $clock_pads $name] rise]
    } elseif {![$master isSequential] || [string match *lgcp* [$master getName]]} {
      set found {}
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] == "NULL" || $pin in {GATE SCE S}} {
          continue
        }
        set upstream [domain_of [$iterm getNet] [expr {$depth + 1}]]
        if {$upstream != {} && [lsearch -exact $found $upstream] < 0} {
          lappend found $upstream
        }
      }
      if {[llength $found] == 1} {
        lassign [lindex $found 0] clock edge
        if {[string match sg13g2_inv* [$master getName]]} {
          set edge [expr {$edge == "rise" ? "fall" : "rise"}]
        }
        set result [list $clock $edge]
      }
    }
  }
  set net_domain($net) $result
  return $result
}

# scan flip-flops by domain; a synchronizer's first stage is stitched right
# ahead of its second, so that no chain passes from or ends on it
set first_stage_patterns $::env(SCAN_FIRST_STAGES)
array set units {}
set unknown 0
set follows {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr {$clock_net == "NULL" ? {} : [domain_of $clock_net 0]}]
  if {$domain == {}} {
    incr unknown
    utl::warn FLW 941 "[plain_name $inst] has no clock from a clock pad and stays off the chains"
    continue
  }
  set name [plain_name $inst]
  set first 0
  foreach pattern $first_stage_patterns {
    if {[string match $pattern $name]} {
      set first 1
    }
  }
  if {$first} {
    set q [[$inst findITerm Q] getNet]
    set second "NULL"
    if {$q != "NULL"} {
      foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] == "D" && [[$iterm getInst] findITerm SCD] != "NULL"} {
          set second [$iterm getInst]
        }
      }
    }
    if {$second != "NULL"} {
      dict set follows $second $inst
      continue
    }
  }
  lappend units([join $domain :]) $inst
}

# a chain's flip-flops in order: bands across the die by y, each band walked
# in an odd number of strips so that it starts west and ends east
proc order_chain {insts strips} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 2 $points]
  set per_strip [expr {int(ceil(double([llength $points]) / $strips))}]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $points [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    if {$strip % 2 == 0} {
      set part [lsort -integer -index 1 $part]
    } else {
      set part [lsort -integer -decreasing -index 1 $part]
    }
    foreach point $part {
      lappend ordered [lindex $point 0]
    }
  }
  return $ordered
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::scan_block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# the test multiplexer's input that the RTL ties low, ahead of the output pad
proc scan_output_pin {pad} {
  set net [[$pad findITerm c2p] getNet]
  for {set depth 0} {$depth < 6 && $net != "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match $::env(SCAN_OUTPUT_MUX) [plain_name $inst]]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
          continue
        }
        set tie [driver_of [$iterm getNet]]
        if {$tie != "NULL" && [string match sg13g2_tielo* [[[$tie getInst] getMaster] getName]]} {
          return $iterm
        }
      }
      utl::error FLW 942 "[plain_name $inst] has no input tied low for the scan output"
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set input $iterm
      }
    }
    if {$input == "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 943 "no test multiplexer found ahead of [plain_name $pad]"
}

set report [open $::env(SCAN_REPORT) w]
puts $report [format "%-6s %-10s %-5s %7s  %-22s %-22s %s" chain clock edge length input output last]
set chain 0
foreach {count clock} $::env(SCAN_CHAINS) {
  # falling-edge flip-flops go first, so that no bit is lost in shift
  set members {}
  foreach edge {fall rise} {
    if {[info exists units($clock:$edge)]} {
      lappend members {*}[order_chain $units($clock:$edge) 1]
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 944 "clock $clock has no scan flip-flops"
  }

  # split into bands by y, the lowest band gets the lowest chain number
  set sorted {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend sorted [list $inst $y]
  }
  set sorted [lsort -integer -index 1 $sorted]
  set per_chain [expr {int(ceil(double([llength $sorted]) / $count))}]
  for {set band 0} {$band < $count} {incr band} {
    set insts {}
    foreach point [lrange $sorted [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]] {
      lappend insts [lindex $point 0]
    }
    set falling {}
    set rising {}
    foreach inst $insts {
      if {[lindex [domain_of [[$inst findITerm CLK] getNet] 0] 1] == "fall"} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set strips [expr {2 * int([llength $rising] / 400) + 1}]
    set ordered [concat [order_chain $falling 1] [order_chain $rising $strips]]

    set lane [expr {$chain / 4}]
    set bit [expr {$chain % 4}]
    set in_pad [$block findInst u_pad_lane${lane}_data$bit]
    set out_pad [$block findInst u_pad_out_data$chain]
    set previous [[$in_pad findITerm p2c] getNet]
    set length 0
    foreach inst $ordered {
      foreach stage [list [expr {[dict exists $follows $inst] ? [dict get $follows $inst] : ""}] $inst] {
        if {$stage == ""} {
          continue
        }
        connect_pin $stage SCD $previous
        set previous [q_net $stage]
        set last $stage
        incr length
      }
    }
    set output [scan_output_pin $out_pad]
    set tie [[driver_of [$output getNet]] getInst]
    set mux [$output getInst]
    set kept [$mux isDoNotTouch]
    $mux setDoNotTouch 0
    $output disconnect
    $output connect $previous
    $mux setDoNotTouch $kept
    if {[llength [[[$tie findITerm L_LO] getNet] getITerms]] <= 1} {
      odb::dbInst_destroy $tie
    }
    set edge [expr {[llength $falling] > 0 ? "both" : "rise"}]
    puts $report [format "%-6d %-10s %-5s %7d  %-22s %-22s %s" $chain $clock $edge $length \
      [plain_name $in_pad] [plain_name [$output getInst]] [plain_name $last]]
    incr chain
  }
}
puts $report "flip-flops off the chains: $unknown"
close $report
utl::info FLW 945 "$chain scan chains stitched, $unknown flip-flops left off"
if {$chain != 12} {
  utl::error FLW 946 "$chain scan chains stitched, the pads carry 12"
}
