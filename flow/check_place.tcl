source [file dirname [info script]]/load_layout.tcl
set block [ord::get_db_block]
set report [open $::env(FLOW_REPORT) w]
set failed 0

proc result {name count detail} {
  upvar report report failed failed
  puts $report [format "%-26s %s" $name [expr {$count == 0 ? "pass" : "FAIL ($count)"}]]
  if {$count > 0} {
    puts $report [join [lrange [split $detail \n] 0 40] \n]
    incr failed
  }
}

# constraints that match nothing, as the SDC reader warns of them
set sdc_log $::env(FLOW_REPORT).sdc.log
log_begin $sdc_log
read_sdc $::env(FLOW_SDC_FILE)
log_end
set unmatched {}
set stream [open $sdc_log]
foreach line [split [read $stream] \n] {
  if {[regexp {not found|does nothing|matches nothing|no objects} $line]} {
    lappend unmatched $line
  }
}
close $stream
result "unmatched constraints" [llength $unmatched] [join $unmatched \n]

# exceptions that the flow's own constraints lost on the way
proc exceptions {file} {
  set count 0
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)} $line]} {
      incr count
    }
  }
  close $stream
  return $count
}
set expected $::env(FLOW_REPORT).sdc
write_sdc $expected
set lost [expr {[exceptions $expected] - [exceptions $::env(FLOW_STAGE_SDC)]}]
result "constraints kept by the flow" [expr {max(0, $lost)}] \
  "$::env(FLOW_STAGE_SDC) holds $lost exceptions fewer than the SDC read onto the placed netlist"

# endpoints without a constraint; a port that carries a generated clock
# (out_clk) is the clock's source, not a data endpoint
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set text [sta::redirect_string_end]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained {}
set listing 0
foreach line [split $text \n] {
  if {[regexp {unconstrained endpoints?\.} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^  (\S+)$} $line -> endpoint]} {
    if {[lsearch -exact $clock_sources $endpoint] < 0} {
      lappend unconstrained $endpoint
    }
  } else {
    set listing 0
  }
}
result "unconstrained endpoints" [llength $unconstrained] [join $unconstrained \n]

# legal placement, macros included
set violations [check_placement -verbose]
set count [expr {$violations == "" ? 0 : [llength $violations]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    incr count
    append violations "\n[$inst getName] is not fixed"
  }
}
result "illegal placement" $count $violations

# every supply pin on a supply net, and every supply net whole
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result "unconnected supply pins" [llength $open_pins] [join [lrange $open_pins 0 50] \n]
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net -error_file $::env(FLOW_REPORT).$net.grid} message]
  result "supply grid $net" $broken $message
}

close $report
if {$failed > 0} {
  utl::error FLW 951 "$failed placement checks failed, see $::env(FLOW_REPORT)"
}
