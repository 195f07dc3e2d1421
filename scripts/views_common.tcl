set view $::env(VIEWS_NAME)

proc report {line} {
  set output [open $::env(VIEWS_REPORT) a]
  puts $output $line
  close $output
  puts $line
}

proc fail {message} {
  report "FAIL $::view: $message"
  exit 1
}

proc pass {message} {
  report "PASS $::view: $message"
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail "$name: cannot read $file"
    }
  }
  return $::env($name)
}

# die, ports, bond pads, special nets and instance counts of the final database
proc read_reference {} {
  set ::ports [dict create]
  set ::special [dict create]
  set ::pads {}
  set stream [open [input VIEWS_PORTS]]
  foreach line [split [read $stream] \n] {
    switch -- [lindex $line 0] {
      die { set ::die [lrange $line 1 end] }
      port { dict set ::ports [lindex $line 1] [lrange $line 2 end] }
      pad { lappend ::pads [lindex $line 1] [lrange $line 2 end] }
      special { dict set ::special [lindex $line 1] [lindex $line 2] }
      instances { set ::instances [lrange $line 1 end] }
      "" {}
      default { fail "unparsed line in $::env(VIEWS_PORTS): $line" }
    }
  }
  close $stream
  if {![info exists ::die] || ![info exists ::instances] || [dict size $::ports] == 0 || [llength $::pads] == 0} {
    fail "$::env(VIEWS_PORTS) lacks the die, ports, pads or instances"
  }
}

proc physical {master} {
  foreach pattern $::env(VIEWS_PHYSICAL_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc load_netlist {netlist} {
  foreach lef [input VIEWS_LEFS] {
    read_lef $lef
  }
  foreach lib [input VIEWS_LIBS] {
    read_liberty $lib
  }
  if {[catch {read_verilog [input $netlist]} message]} {
    fail "cannot read $::env($netlist): $message"
  }
  if {[catch {link_design $::env(VIEWS_TOP)} message]} {
    fail "cannot link $::env(VIEWS_TOP): $message"
  }
}
