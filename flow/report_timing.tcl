source [file dirname [info script]]/load_layout.tcl
if {[info exists ::env(FLOW_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
if {$::env(FLOW_PARASITICS) == "placement"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set report [open $::env(FLOW_REPORT) w]

# slack per clock: setup at the slow corner, hold at the fast one
puts $report [format "%-10s %10s %10s %8s %10s" clock "setup WNS" "setup TNS" failing "hold WNS"]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $name -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
    incr failing
  }
  set hold ""
  foreach path [find_timing_paths -path_group $name -path_delay min -corner fast -group_path_count 1] {
    set hold [format %.3f [get_property $path slack]]
  }
  set setup_paths [find_timing_paths -path_group $name -path_delay max -corner slow -group_path_count 1]
  if {$failing == 0 && [llength $setup_paths] > 0} {
    set worst [get_property [lindex $setup_paths 0] slack]
  }
  puts $report [format "%-10s %10.3f %10.3f %8d %10s" $name $worst $total $failing $hold]
}

# the worst paths of each clock, start and end
puts $report "\nworst setup paths"
foreach clock [get_clocks *] {
  foreach path [find_timing_paths -path_group [get_name $clock] -path_delay max -corner slow \
                  -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $report [format "%-10s %8.3f  %s -> %s" [get_name $clock] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

set detail $::env(FLOW_REPORT).paths
sta::redirect_file_begin $detail
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
sta::redirect_file_end
