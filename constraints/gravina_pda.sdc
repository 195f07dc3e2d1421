# mode: func, shift, capture or mbist
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::MODE]} {
  set mode $::MODE
} else {
  set mode func
}
if {$mode ni {func shift capture mbist}} {
  error "gravina_pda.sdc: unknown mode $mode"
}
set test [expr {$mode in {shift capture}}]

# core clock period: 8.695 ns (115 MHz) for the base part, 7.407 ns (135 MHz)
# for the speed grade, whose configurations set it. Its setup uncertainty and
# the bounds of one core period below follow from it.
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 8.695
}
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "gravina_pda.sdc: core period '$core_period' is not a time in ns"
}
# 3% of the period, rounded up to the picosecond
set core_uncertainty [expr {ceil(30.0 * $core_period) / 1000.0}]

# pad clocks
# The three pad clocks are asynchronous to each other. Their crossings are bounded
# below, so no clock groups are declared. In shift the tester runs every pad clock
# at 20 MHz with the same edges.
if {$mode eq "shift"} {
  set pad_clocks {core_clk 50.0 1.5 bunch_clk 50.0 1.5 ring_clk 50.0 1.5}
} else {
  set pad_clocks [list core_clk $core_period $core_uncertainty bunch_clk 25.0 0.75 ring_clk 100.0 3.0]
}
foreach {clock period setup_uncertainty} $pad_clocks {
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# forwarded clock
# out_clk is the bunch clock through a multiplexer and pad built like a data bit,
# so it is a generated clock on its own port and the output data counts from that
# pin. -combinational keeps its latency on the select path and off the registers
# that feed the multiplexer. In test mode the pin is held low and carries no clock.
if {!$test} {
  create_generated_clock -name out_clk -source [get_ports bunch_clk] -divide_by 1 -combinational [get_ports out_clk]
  set_clock_uncertainty -setup 0.75 [get_clocks out_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks out_clk]
}

# after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins
# test_mode is high in shift and capture and low otherwise. It is held in every
# mode, so it starts no timed path and needs no bound.
set_case_analysis $test [get_ports test_mode]

# scan_en is low outside shift. In shift it stays free and is timed as a tester
# input, so that shift and capture paths are both checked.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

# board
set_load 10.0 [get_ports {out_data* out_clk}]
set_load 5.0 [get_ports {ring_out status}]
set_input_transition 0.5 [get_ports {core_clk bunch_clk ring_clk}]
set_input_transition 1.0 [get_ports {lane* trigger ring_in ring_sel rst_n chip_id* test_mode scan_en}]

# Port budgets are pin timing: they count from the clock's edge at its pad, as the
# board sees it, and not from the mean register arrival, so the clock tree's
# insertion stays inside every budget.

# lanes and trigger
if {$mode ne "shift"} {
  set_input_delay -clock bunch_clk -max 13.0 [get_ports {lane* trigger}]
  set_input_delay -clock bunch_clk -min 2.0 [get_ports {lane* trigger}]
}

# Outside shift scan_en is low, and lane0 to lane2 reach the core and ring chains
# only through the scan inputs of their first registers, which then take nothing
# from them. One bunch period bounds these paths.
if {$mode ne "shift"} {
  set_max_delay 25.0 -ignore_clock_latency -from [get_ports {lane0_data* lane1_data* lane2_data*}] -to [get_clocks {core_clk ring_clk}]
  set_false_path -hold -from [get_ports {lane0_data* lane1_data* lane2_data*}] -to [get_clocks {core_clk ring_clk}]
}

# The two bunch chains start on falling-edge registers of the output stage, whose
# scan inputs are lane pins timed against the same clock as the lane capture.
# These paths end only on scan input pins and carry nothing while scan_en is low,
# so they take the same bound, and the lane capture keeps its input budget.
if {$mode ne "shift"} {
  set scan_inputs [get_pins -quiet -hierarchical */SCD]
  if {[llength $scan_inputs] > 0} {
    set_max_delay 25.0 -ignore_clock_latency -from [get_ports {lane0_data* lane1_data* lane2_data*}] -to $scan_inputs
    set_false_path -hold -from [get_ports {lane0_data* lane1_data* lane2_data*}] -to $scan_inputs
  }
}

# output link
# The receiver captures out_data on both edges of out_clk with 5 ns setup and 2 ns
# hold. The data changes with the delayed select of its multiplexer, so against the
# same edge this is the hold check and against the next edge the setup check.
# The bunch clock is the data here, and the buffers that it shares with out_clk
# get no reconvergence credit, so the tree up to the output stage's leaf counts
# in full against the window.
if {!$test} {
  set_output_delay -clock out_clk -max 5.0 [get_ports out_data*]
  set_output_delay -clock out_clk -min -2.0 [get_ports out_data*]
  set_output_delay -clock out_clk -clock_fall -max 5.0 -add_delay [get_ports out_data*]
  set_output_delay -clock out_clk -clock_fall -min -2.0 -add_delay [get_ports out_data*]
}

# The output stage's data registers change while their multiplexer input is
# deselected, so the pin changes only with the delayed select, whose clock path
# through S the budget above times. Their own hold against out_clk is false.
# The lag window check proves this for every bit at the slow and fast corners
# (data before select): each register's new value settles at its multiplexer
# input before the select turns to that input.
if {!$test} {
  set_false_path -hold -through [get_pins -hierarchical {*u_ddr_*u_mux/A0 *u_ddr_*u_mux/A1}] -to [get_ports out_data*]
}

# The select delay's join gate rises with the end of its chain and falls with
# an earlier tap, which changes three buffer stages ahead of the end at every
# corner (the lag window script checks this order). A rise through the tap and a
# fall through the end therefore never reach the select.
if {!$test} {
  set_false_path -rise_through [get_pins u_core/u_out_link/u_select_delay/u_join/B]
  set_false_path -fall_through [get_pins u_core/u_out_link/u_select_delay/u_join/A]
}

# register ring
if {$mode ne "shift"} {
  set_input_delay -clock ring_clk -max 45.0 [get_ports {ring_in ring_sel}]
  set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in ring_sel}]
  set_output_delay -clock ring_clk -max 45.0 [get_ports ring_out]
  set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]
}

# tester
# The tester drives every input 5 to 10 ns after the rising clock edge, clear of
# the falling edge at 25 ns that the output stage's falling-edge registers take,
# and strobes every output 10 ns before the next rising edge. scan_en and the
# scan inputs reach registers of all three domains and are timed against each
# clock. Each chain runs in one domain, chains 0 to 8 on core_clk, 9 and 10 on
# bunch_clk and 11 on ring_clk, and its output out_data[k] is strobed against
# that clock. The ring pins are not used in shift, and carry the tester budget so
# that none of them is left untimed.
if {$mode eq "shift"} {
  foreach clock {core_clk bunch_clk ring_clk} {
    set_input_delay -clock $clock -max 10.0 -add_delay [get_ports {lane0_data* lane1_data* lane2_data* scan_en}]
    set_input_delay -clock $clock -min 5.0 -add_delay [get_ports {lane0_data* lane1_data* lane2_data* scan_en}]
  }
  set_input_delay -clock bunch_clk -max 10.0 [get_ports {lane3_data* trigger}]
  set_input_delay -clock bunch_clk -min 5.0 [get_ports {lane3_data* trigger}]
  set_input_delay -clock ring_clk -max 10.0 [get_ports {ring_in ring_sel}]
  set_input_delay -clock ring_clk -min 5.0 [get_ports {ring_in ring_sel}]
  set_output_delay -clock ring_clk -max 10.0 [get_ports ring_out]
  set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]
  set chain_outputs [list \
    core_clk {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7] out_data[8]} \
    bunch_clk {out_data[9] out_data[10]} \
    ring_clk {out_data[11]}]
  foreach {clock outputs} $chain_outputs {
    set_output_delay -clock $clock -max 10.0 [get_ports $outputs]
    set_output_delay -clock $clock -min 0.0 [get_ports $outputs]
  }
}

# In capture the scan outputs are strobed only in the next shift cycle, 40 ns
# after the capture edge at the earliest, and never in the capture cycle itself.
if {$mode eq "capture"} {
  set_max_delay 40.0 -to [get_ports out_data*]
  set_false_path -hold -to [get_ports out_data*]
}

# static and asynchronous pins
# rst_n is asserted asynchronously and released through a reset synchronizer in
# each domain, and one core period bounds its tree. In test mode it drives every
# reset directly and the tester holds it high while the clocks run, so one
# bunch period bounds it there, as it bounds status.
if {$test} {
  set_max_delay 25.0 -ignore_clock_latency -from [get_ports rst_n]
} else {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
}
set_false_path -hold -from [get_ports rst_n]

# chip_id is strapped on the board and never changes while the clocks run.
set_max_delay $core_period -ignore_clock_latency -from [get_ports chip_id*]
set_false_path -hold -from [get_ports chip_id*]

# status is read asynchronously by the module controller. One bunch period bounds
# its path to the pad.
set_max_delay 25.0 -ignore_clock_latency -to [get_ports status]
set_false_path -hold -to [get_ports status]

# crossings
# Every crossing passes a sync_2ff first stage, or is a word held stable while its
# qualifier passes one: Gray pointers and FIFO words, toggles, shadow loads and
# captured counters. Some words reach clock gate enables as well as registers, so
# each bound runs to the clock. It is one period of the faster clock, so the bits
# of a pointer or word arrive within one cycle of the clock that samples them.
# Ports are left out, since their own budgets time them, and so is the frame
# buffer, whose two ports are timed each in its own domain.
proc domain_registers {clock} {
  set others {}
  foreach other {core_clk bunch_clk ring_clk} {
    if {$other ne $clock} {
      foreach cell [all_registers -clock $other] {
        dict set others [get_full_name $cell] 1
      }
    }
  }
  set own {}
  foreach cell [all_registers -clock $clock] {
    if {![dict exists $others [get_full_name $cell]]} {
      lappend own $cell
    }
  }
  return $own
}
set core_registers [domain_registers core_clk]
set bunch_registers [domain_registers bunch_clk]
set ring_registers [domain_registers ring_clk]

# core and bunch
set_max_delay $core_period -ignore_clock_latency -from $bunch_registers -to [get_clocks core_clk]
set_false_path -hold -from $bunch_registers -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from $core_registers -to [get_clocks bunch_clk]
set_false_path -hold -from $core_registers -to [get_clocks bunch_clk]

# core and ring
set_max_delay $core_period -ignore_clock_latency -from $ring_registers -to [get_clocks core_clk]
set_false_path -hold -from $ring_registers -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk]
set_false_path -hold -from $core_registers -to [get_clocks ring_clk]

# bunch and ring
set_max_delay 25.0 -ignore_clock_latency -from $ring_registers -to [get_clocks bunch_clk]
set_false_path -hold -from $ring_registers -to [get_clocks bunch_clk]
set_max_delay 25.0 -ignore_clock_latency -from $bunch_registers -to [get_clocks ring_clk]
set_false_path -hold -from $bunch_registers -to [get_clocks ring_clk]
