source [file dirname [info script]]/views_common.tcl
load_netlist VIEWS_NETLIST

# The view is read onto the netlist and written again. A name that the netlist
# lacks, or a constraint that the reader drops, leaves the two apart.
set sdc [input VIEWS_SDC]
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set again $::env(VIEWS_REPORT).sdc
write_sdc $again

proc constraints {file} {
  set stream [open $file]
  set lines [lmap line [split [read $stream] \n] { if {[string match #* $line]} continue; set line }]
  close $stream
  return $lines
}
set written [constraints $sdc]
set read [constraints $again]
if {$written ne $read} {
  set line 0
  while {[lindex $written $line] eq [lindex $read $line]} {
    incr line
  }
  fail "read back, constraint line [expr {$line + 1}] reads '[string range [lindex $read $line] 0 120]',\
    the view has '[string range [lindex $written $line] 0 120]'"
}

set commands [llength [lmap line $written { if {![regexp {^[a-z_]+ } $line]} continue; set line }]]
pass "$commands constraints and [llength [all_clocks]] clocks ([lsort [lmap clock [all_clocks] { get_name $clock }]]) read back unchanged"
