source [file dirname [info script]]/views_common.tcl
load_netlist VIEWS_NETLIST
set spef [input VIEWS_SPEF]
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}

# drivers without parasitics, as the timer counts them; the supply ports of the
# netlist are drivers that the flow leaves unextracted
set allowed $::env(VIEWS_UNEXTRACTED)
set annotation $::env(VIEWS_REPORT).annotation
sta::redirect_file_begin $annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set stream [open $annotation]
set lines [split [read $stream] \n]
close $stream
set drivers {}
set counts {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
    set listing $kind
  } elseif {[string trim $line] ne ""} {
    if {![info exists listing]} {
      fail "unparsed line in $annotation: $line"
    }
    if {[string trim $line] ni $allowed || $listing ne "unannotated"} {
      lappend drivers [string trim $line]
    }
  }
}
if {[dict size $counts] != 2} {
  fail "no annotation counts in $annotation"
}
if {[llength $drivers] > 0} {
  fail "[llength $drivers] drivers without parasitics or with them in part, as [lrange $drivers 0 4]"
}

# nets of the file against nets of the netlist, with escapes taken out of
# both sides' names
set names [dict create]
set nets [dict create]
set unit ""
set stream [open $spef]
while {[gets $stream line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names $index [regsub -all {\\(.)} $name {\1}]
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

set netlist_nets 0
set unextracted {}
foreach net [[ord::get_db_block] getNets] {
  incr netlist_nets
  set name [regsub -all {\\(.)} [$net getName] {\1}]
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

pass "[expr {$netlist_nets - [llength $unextracted]}] of $netlist_nets nets annotated, C_UNIT $unit PF;\
  not extracted: [lsort $unextracted]"
