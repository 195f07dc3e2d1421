# the placed or routed netlist for the equivalence check: the scan chains' ends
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
write_verilog -remove_cells $::env(FLOW_PHYSICAL_CELLS) $::env(FLOW_VERILOG)
