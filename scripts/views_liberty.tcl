source [file dirname [info script]]/views_common.tcl
source [file dirname [info script]]/views_arcs.tcl

if {[catch {read_liberty [input VIEWS_LIBERTY]} message]} {
  fail "cannot read $::env(VIEWS_LIBERTY): $message"
}

# a board with the chip alone, ports as the netlist declares them
set stream [open [input VIEWS_NETLIST]]
set header {}
while {[gets $stream line] >= 0} {
  if {[string match "module *" $line]} {
    lappend header $line
  } elseif {[llength $header] > 0} {
    if {[string trim $line] eq ""} {
      break
    }
    lappend header $line
  }
}
close $stream
set declarations [join $header \n]
if {![regexp {module\s+(\S+)\s*\(([^)]*)\);} $declarations -> top port_list]} {
  fail "no module header in $::env(VIEWS_NETLIST)"
}
set port_names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $port_list]
set board $::env(VIEWS_REPORT).v
set output [open $board w]
puts $output [regsub {module\s+\S+} $declarations "module ${top}_board"]
puts $output " $top u_chip ([join [lmap name $port_names { string cat . $name ( $name ) }] {, }]);"
puts $output "endmodule"
close $output
read_verilog $board
if {[catch {link_design ${top}_board} message]} {
  fail "the model does not link in place of the chip: $message"
}

# The functional mode's port constraints, with their derates: the model's
# delay arcs are written without the derates, and its setup and hold checks
# with them, so a board must derate the model as the chip's constraints do.
set keep {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_input_delay
  set_output_delay set_load set_input_transition set_timing_derate}
set stream [open [input VIEWS_SDC]]
set ports_sdc $::env(VIEWS_REPORT).sdc
set output [open $ports_sdc w]
foreach line [split [read $stream] \n] {
  if {![regexp {^(\S+)} $line -> command] || $command ni $keep} {
    continue
  }
  if {[string index $line end] eq "\\" || [regexp {get_pins|get_cells|get_nets} $line]} {
    fail "port constraint that names the chip's inside: $line"
  }
  puts $output $line
}
close $stream
close $output
if {[catch {read_sdc $ports_sdc} message]} {
  fail "cannot read the port constraints $ports_sdc: $message"
}

# arcs of the model beside the same arcs on the chip
set stream [open [input VIEWS_CHIP_ARCS]]
set chip [dict create]
foreach line [split [read $stream] \n] {
  if {$line ne ""} {
    dict set chip {*}$line
  }
}
close $stream

set tolerance $::env(VIEWS_ARC_TOLERANCE)
report [format "%-30s %9s %9s %9s" "arc (ns)" chip model difference]
set failed {}
foreach {name value} [view_arcs] {
  if {![dict exists $chip $name] || [dict get $chip $name] eq "" || $value eq ""} {
    fail "no paths for the arc '$name' on the chip or the model"
  }
  set difference [expr {$value - [dict get $chip $name]}]
  if {abs($difference) > $tolerance} {
    lappend failed $name
  }
  report [format "%-30s %9.3f %9.3f %+9.3f" $name [dict get $chip $name] $value $difference]
}
if {[llength $failed] > 0} {
  fail "[llength $failed] arcs off the chip's by more than $tolerance ns: [join $failed {; }]"
}
pass "[dict size $chip] arcs within $tolerance ns of the chip's"
