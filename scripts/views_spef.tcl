source [file dirname [info script]]/views_common.tcl
read_reference
load_netlist VIEWS_NETLIST
set spef [input VIEWS_SPEF]
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}

# The extraction leaves out the special nets: the supplies, and the nets from
# the signal pads to their bond pads, which are drawn as special wiring. Names
# are compared with their escapes taken out.
proc plain {name} {
  return [regsub -all {\\(.)} $name {\1}]
}
set allowed [lmap name [dict keys $special] { plain $name }]

# drivers without parasitics, as the timer counts them
set annotation $::env(VIEWS_REPORT).annotation
sta::redirect_file_begin $annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set stream [open $annotation]
set lines [split [read $stream] \n]
close $stream
set counts {}
set drivers {}
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {$line ne ""} {
    if {[dict size $counts] == 0} {
      fail "unparsed line in $annotation: $line"
    }
    if {[llength [get_ports -quiet $line]] > 0} {
      set net [get_nets -of_objects [get_ports $line]]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $line]]
    }
    # an open output, such as a spare cell's, has no net to extract
    if {$net in {"" NULL}} {
      continue
    }
    if {[dict exists $counts "partially unannotated"] || [plain [get_full_name $net]] ni $allowed} {
      lappend drivers $line
    }
  }
}
if {[dict size $counts] != 2} {
  fail "no annotation counts in $annotation"
}
if {[llength $drivers] > 0} {
  fail "[llength $drivers] drivers without parasitics or with them in part, as [lrange $drivers 0 4]"
}

# nets of the file against nets of the netlist
set names [dict create]
set nets [dict create]
set unit ""
set stream [open $spef]
while {[gets $stream line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names $index [plain $name]
  } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
    if {![dict exists $names $index]} {
      fail "D_NET *$index is not in the name map"
    }
    dict set nets [dict get $names $index] 1
  } elseif {[regexp {^\*C_UNIT (\S+) PF$} $line -> unit]} {
  }
}
close $stream
if {$unit != $::env(VIEWS_RC_SCALE)} {
  fail "C_UNIT is '$unit' PF, the corner's capacitance scale is $::env(VIEWS_RC_SCALE)"
}

set total 0
set unextracted {}
foreach net [[ord::get_db_block] getNets] {
  incr total
  set name [plain [$net getName]]
  if {[dict exists $nets $name]} {
    dict unset nets $name
  } else {
    lappend unextracted $name
  }
}
if {[dict size $nets] > 0} {
  fail "[dict size $nets] nets of the file are not in the netlist, as [lrange [dict keys $nets] 0 4]"
}
set unexpected [lmap name $unextracted { if {$name in $allowed} continue; set name }]
if {[llength $unexpected] > 0} {
  fail "[llength $unexpected] nets without parasitics, as [lrange $unexpected 0 4]"
}

set supplies [lmap name [dict keys $special] { if {[dict get $special $name] ni {POWER GROUND}} continue; set name }]
pass "[expr {$total - [llength $unextracted]}] of $total nets annotated, C_UNIT $unit PF; not extracted:\
  the supplies [lsort $supplies] and [expr {[llength $unextracted] - [llength $supplies]}] nets from signal pads to bond pads"
