proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# clock to output port, from the launching edge at the clock's port
proc output_delays {clock ports delay} {
  set values {}
  foreach edge {rise fall} {
    set start [ns [lindex [[get_clocks $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    foreach path [find_timing_paths -${edge}_from [get_clocks $clock] -to [get_ports $ports] -path_delay $delay \
                    -group_path_count 1000 -endpoint_path_count 2] {
      lappend values [expr {[ns [$path data_arrival_time]] - $start}]
    }
  }
  return $values
}

# latency of the clock that the output ports are timed against; setup checks
# take its early latency and hold checks its late one
proc capture_latencies {ports delay} {
  set values {}
  foreach path [find_timing_paths -to [get_ports $ports] -path_delay $delay -group_path_count 1000 -endpoint_path_count 2] {
    lappend values [ns [$path target_clk_delay]]
  }
  return $values
}

# setup or hold at the input ports against the rising clock edge at its port:
# data path and check less clock latency, without uncertainty
proc input_checks {clock ports delay} {
  set values {}
  foreach path [find_timing_paths -from [get_ports $ports] -rise_to [get_clocks $clock] -path_delay $delay \
                  -group_path_count 1000 -endpoint_path_count 1] {
    if {![$path is_check]} {
      continue
    }
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set data [expr {[ns [$path data_arrival_time]] - $start}]
    set margin [ns [$path margin]]
    set latency [ns [$path target_clk_delay]]
    if {$delay eq "max"} {
      lappend values [expr {$data + $margin - $latency}]
    } else {
      lappend values [expr {$latency + $margin - $data}]
    }
  }
  return $values
}

proc extreme {function values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::$function {*}$values]
}

proc view_arcs {} {
  return [list \
    "bunch_clk to out_data, max" [extreme max [output_delays bunch_clk out_data* max]] \
    "bunch_clk to out_data, min" [extreme min [output_delays bunch_clk out_data* min]] \
    "bunch_clk to out_clk, max" [extreme max [capture_latencies out_data* min]] \
    "bunch_clk to out_clk, min" [extreme min [capture_latencies out_data* max]] \
    "lane data setup to bunch_clk" [extreme max [input_checks bunch_clk lane* max]] \
    "lane data hold to bunch_clk" [extreme max [input_checks bunch_clk lane* min]] \
    "ring_in setup to ring_clk" [extreme max [input_checks ring_clk ring_in max]] \
    "ring_in hold to ring_clk" [extreme max [input_checks ring_clk ring_in min]] \
    "ring_clk to ring_out, max" [extreme max [output_delays ring_clk ring_out max]] \
    "ring_clk to ring_out, min" [extreme min [output_delays ring_clk ring_out min]]]
}
