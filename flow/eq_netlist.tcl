# the placed netlist for the equivalence check: the scan chains' ends go back
# off the test multiplexers, whose scan inputs the RTL ties low
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set returned 0
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_OUTPUT_MUX) [string map {\\ {}} [$inst getName]]]} {
    continue
  }

  # the input that test mode selects carries the scan output, unless it is
  # still tied low (out_clk)
  set iterm [$inst findITerm A1]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    continue
  }
  set tied 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tielo* [[[$other getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    continue
  }

  set tie [odb::dbInst_create $block $tie_master "[$inst getName]_scan_tie"]
  set low [odb::dbNet_create $block "[$inst getName]_scan_low"]
  [$tie findITerm L_LO] connect $low
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $low
  incr returned
}
if {$returned != 12} {
  utl::error FLW 961 "$returned scan outputs found on the test multiplexers, the chains have 12"
}
# On a routed layout the clock tree goes back out: every sink is joined to the
# tree's root, through one inverter where the tree inverts, so that registers
# are clocked from their gate or pad as in the placed netlist. The sign-off's
# own equivalence check proves each register's clock and edge through the tree.
proc tree_nets {inst} {
  if {![string match $::env(FLOW_CLOCK_TREE_CELLS) [[$inst getMaster] getName]]} {
    return {}
  }
  set input "NULL"
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$input == "NULL" || $output == "NULL" || [$input getSigType] != "CLOCK" || [$output getSigType] != "CLOCK"
      || [llength [$output getBTerms]] > 0} {
    return {}
  }
  return [list $input $output]
}

proc tree_root {net} {
  if {[info exists ::tree_root($net)]} {
    return $::tree_root($net)
  }
  set result [list $net 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [info exists ::tree_cell([$iterm getInst])]} {
      set inst [$iterm getInst]
      lassign [tree_root [lindex $::tree_cell($inst) 0]] root inversions
      if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
        incr inversions
      }
      set result [list $root $inversions]
    }
  }
  set ::tree_root($net) $result
  return $result
}

if {[info exists ::env(FLOW_CLOCK_TREE_CELLS)]} {
  array set ::tree_cell {}
  foreach inst [$block getInsts] {
    set nets [tree_nets $inst]
    if {[llength $nets] == 2} {
      set ::tree_cell($inst) $nets
    }
  }
  set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]
  array set inverted {}
  set moved 0
  foreach inst [array names ::tree_cell] {
    set output [lindex $::tree_cell($inst) 1]
    lassign [tree_root $output] root inversions
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load == $inst || [info exists ::tree_cell($load)] || ![$iterm isInputSignal]} {
        continue
      }
      set target $root
      if {$inversions % 2} {
        if {![info exists inverted($root)]} {
          set inverter [odb::dbInst_create $block $inverter_master "[$root getName]_tree_inverted"]
          set inverted($root) [odb::dbNet_create $block "[$root getName]_tree_inverted"]
          [$inverter findITerm A] connect $root
          [$inverter findITerm Y] connect $inverted($root)
        }
        set target $inverted($root)
      }
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $target
      $load setDoNotTouch $kept
      incr moved
    }
  }
  foreach inst [array names ::tree_cell] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] == "CLOCK"} {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 962 "clock tree taken out: [array size ::tree_cell] cells, $moved sinks joined to [llength [array names ::tree_root]] tree nets' roots, [array size inverted] roots inverted"
}

write_verilog -remove_cells $::env(FLOW_PHYSICAL_CELLS) $::env(FLOW_VERILOG)
